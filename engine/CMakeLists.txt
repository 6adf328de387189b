find_package(ZLIB REQUIRED)
find_package(Threads REQUIRED)

add_library(chinook_core STATIC
  src/text.cpp
  src/liberty.cpp
  src/design.cpp
  src/timing.cpp
  src/model.cpp
  src/recover.cpp
  src/review.cpp
  src/pinning.cpp
  src/plan.cpp
  src/predict.cpp
  src/mend.cpp
  src/region.cpp
  src/coupling.cpp
)
target_include_directories(chinook_core PUBLIC include)
target_link_libraries(chinook_core PUBLIC ZLIB::ZLIB Threads::Threads)
target_compile_options(chinook_core PRIVATE -Wall -Wextra)

add_executable(chinook-engine src/main.cpp)
target_link_libraries(chinook-engine PRIVATE chinook_core)
target_compile_options(chinook-engine PRIVATE -Wall -Wextra)
