# chinook tests

find_package(Python3 REQUIRED COMPONENTS Interpreter)

if(TARGET chinook-engine)
  set(CHINOOK_ENGINE $<TARGET_FILE:chinook-engine>)
else()
  set(CHINOOK_ENGINE ${CMAKE_BINARY_DIR}/engine/chinook-engine)
endif()

# engine cases
set(ENGINE_TESTS
  engine_liberty_reader
  engine_export_rejects_bad_version
  engine_export_rejects_bad_unit
  engine_export_rejects_bad_field_count
  engine_guard_not_target
  engine_round_blames_only_new
  engine_slew_margin
  engine_removal_hold_lower_bound
  engine_plan_chained_buffers
  engine_joint_plan_prefers_swap
  engine_tns_limit_per_scene
  engine_hold_mended_without_noise_exemption
  engine_new_violation_by_endpoint
  engine_undo_includes_sibling_loads
  engine_trade_buys_tns
  engine_trade_refused_passing_endpoint
  engine_trade_refused_hold
  engine_trade_refused_below_wns
  engine_trade_tns_factor
  engine_trade_four_buyers
  engine_review_trade_keeps_failing_endpoint
  engine_review_trade_undoes_hold
  engine_review_trade_tns_spares_buyer
  engine_trade_buyer_for_short_scene
  engine_trade_buyer_lifts_wns
  engine_review_undo_ranks_by_loss
  engine_review_undo_untaken_last
  engine_review_traded_plain_round
  engine_pinning_trade_kinds
  engine_pinning_trade_passing_block
  engine_mend_hold_spares_setup_path
  engine_mend_hold_refused_by_setup
  engine_plan_spares_worst_cones
  engine_register_clock_hold_sibling
  engine_register_own_setup
  engine_register_own_removal
  engine_register_clock_tolerance
  engine_register_clock_tns
  engine_review_register_leaf
  engine_pinning_resized_then_swapped
  engine_merged_slew_bound
  engine_downsize_full_load
  engine_run4_read_lane
  engine_run4_ao21
  engine_double_structural_margin
  engine_manifest_structural_settings
  engine_removal_setup_and_hold
  engine_two_buffers_one_input
  engine_pinning_kept_buffers
  engine_edited_slew_swap_rule
  engine_edited_wire_behind_slower_driver
  engine_merged_hold_input_sinks
  engine_guard_structural_passing
  engine_guard_structural_failing_gain
  engine_guard_structural_hold
  engine_guard_structural_hold_setup
  engine_register_charge_once
  engine_output_arc_swap
  engine_crpr_side_path
  engine_crpr_mend_hold_side_path
  engine_swap_early_effective_load
  engine_export_rejects_bad_crpr_version
  engine_review_undo_no_tolerance
  engine_review_undo_wns_no_tolerance
  engine_review_limit_from_start
  engine_review_undo_cheapest_giveback
  engine_review_undo_all_short_scenes
  engine_review_undo_ranks_again
  engine_review_undo_moves_buyers_back
  engine_review_undo_keeps_needed_buyer
  engine_pinning_buyer_unsold
  engine_review_undo_group_tie
  engine_trade_buyer_at_wns_endpoint
  engine_trade_buyers_predicted_together
  engine_trade_series_buyers_refused
  engine_review_rerouted_passing_endpoint
  engine_review_rerouted_failing_endpoint
  engine_pinning_trade_open
  engine_pinning_trade_open_mended
  engine_pinning_scene_ties
  engine_region_coupled_removal
  engine_region_coupled_capture_clock
  engine_region_uncoupled_edits_kept
  engine_mend_coupled_endpoint
  engine_mend_held_coupling_exempt)

foreach(name ${ENGINE_TESTS})
  add_test(NAME ${name}
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/engine/engine_cases.py ${name}
      --engine ${CHINOOK_ENGINE}
      --cases ${CMAKE_CURRENT_SOURCE_DIR}/cases/engine
      --work ${CMAKE_CURRENT_BINARY_DIR}/engine)
  set_tests_properties(${name} PROPERTIES LABELS engine TIMEOUT 600)
endforeach()

# reduced vector unit
get_filename_component(CHINOOK_ROOT ${CMAKE_CURRENT_SOURCE_DIR} DIRECTORY)
set(BLOCK_SETUP ${CHINOOK_ROOT}/tests/cases/vecunit_reduced/setup.tcl)
set(BLOCK_DATABASE ${CHINOOK_ROOT}/build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb)
set(BLOCK_WORK ${CMAKE_CURRENT_BINARY_DIR}/block)

# PROCESSORS is what a test keeps busy at its peak: six scene sessions, six router threads or
# signoff's four jobs. ctest -j packs tests to that count.
# An optional fourth argument names the test script under block/ (block_tests.py by default).
function(block_test name timeout processors)
  if(ARGC GREATER 3)
    set(script ${ARGV3})
  else()
    set(script block_tests.py)
  endif()
  add_test(NAME ${name}
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/block/${script} ${name}
      --root ${CHINOOK_ROOT}
      --setup ${BLOCK_SETUP}
      --database ${BLOCK_DATABASE}
      --work ${BLOCK_WORK}
    WORKING_DIRECTORY ${CHINOOK_ROOT})
  set_tests_properties(${name} PROPERTIES LABELS block TIMEOUT ${timeout} PROCESSORS ${processors})
endfunction()

# These stop while reading the setup, before any scene session starts.
block_test(bad_input_missing_liberty_corner 1800 1)
block_test(bad_input_missing_engine 600 1)
block_test(bad_input_run_without_noise 1800 1 noise_rule_tests.py)
block_test(bad_input_reroute_guard_below_noise 3600 1 noise_rule_tests.py)
block_test(bad_input_noise_without_endpoint_rows 1800 1 noise_rule_tests.py)
block_test(bad_input_noise_without_rerouted_nets 1800 1 noise_rule_tests.py)
block_test(bad_input_noise_other_route 1800 1 noise_rule_tests.py)

# input checks and the start export
block_test(bad_input_foreign_spef 1800 6)
block_test(bad_input_unplaced_cell 1800 6)
block_test(bad_input_run_unplaced_cell 1800 6)
block_test(bad_input_sdc_no_clock 1800 6)
block_test(bad_input_sdc_object_removed 1800 6)
block_test(tcl_divider_gate_untouchable 1800 6)
block_test(tcl_swap_output_arcs 1800 1)

# The design scene's flavor map as a session hands it back, against the setup's Liberty read as text.
block_test(session_flavor_map_reduced 600 1 session_tests.py)

# Setup files with includes and settings. All but setup_include_passes_check stop on the setup
# before a block is loaded, so they carry their own label and run with the unit tests.
foreach(name setup_include_same_errors setup_include_error_names_file setup_include_repeat_refused
    setup_include_sets_root setup_margin_leakage)
  block_test(${name} 600 1 setup_include_tests.py)
  set_tests_properties(${name} PROPERTIES LABELS setup)
endforeach()
block_test(setup_include_passes_check 1800 6 setup_include_tests.py)

# Stage bookkeeping of flow/stock.sh and scripts/full_block.py, run on a fake flow and fake stage
# commands in a clone of the checkout. They need no block, so they carry their own label and run with
# the unit tests.
foreach(name stage_stock_key stage_stock_resume stage_stock_void stage_full_resume stage_full_key
    stage_full_failure stage_full_heavy_lock)
  add_test(NAME ${name}
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/block/stage_tests.py ${name}
      --root ${CHINOOK_ROOT}
      --work ${BLOCK_WORK}
    WORKING_DIRECTORY ${CHINOOK_ROOT})
  set_tests_properties(${name} PROPERTIES LABELS stages TIMEOUT 120 PROCESSORS 1)
endforeach()

# Stock flow settings of every block, its includes and flow/stock.sh's make command, held to
# repair_timing with all its moves on. It reads text alone, so it runs with the unit tests.
add_test(NAME stock_settings_repair_moves
  COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/flow/stock_settings.py --root ${CHINOOK_ROOT}
  WORKING_DIRECTORY ${CHINOOK_ROOT})
set_tests_properties(stock_settings_repair_moves PROPERTIES LABELS flow TIMEOUT 60 PROCESSORS 1)

# Session replies from empty to 1.4 MB, against the same text built in the tool's process. The test
# needs no block, so it carries its own label and runs with the unit tests.
add_test(NAME session_reply_sizes
  COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/block/session_tests.py session_reply_sizes
    --root ${CHINOOK_ROOT}
    --work ${BLOCK_WORK}
  WORKING_DIRECTORY ${CHINOOK_ROOT})
set_tests_properties(session_reply_sizes PROPERTIES LABELS session TIMEOUT 300 PROCESSORS 2)

# Reset domains of the load-store unit's port registers, on the stock flow's synthesis of its RTL and
# on copies of that netlist with one register re-wired or deleted. It needs no block, so it carries its
# own label.
add_test(NAME reset_domains_lsu
  COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/block/reset_domain_tests.py reset_domains_lsu
    --root ${CHINOOK_ROOT}
    --work ${BLOCK_WORK}
  WORKING_DIRECTORY ${CHINOOK_ROOT})
set_tests_properties(reset_domains_lsu PROPERTIES LABELS lsu TIMEOUT 900 PROCESSORS 1)

# Reset domains of the vector unit's port registers and SRAM pins, each on its own synthesis of the
# reduced build and on copies of that netlist with one clear, data input, enable or address re-wired.
foreach(test reset_domains_vecunit_ports reset_domains_vecunit_sram)
  add_test(NAME ${test}
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/block/reset_domain_tests.py ${test}
      --root ${CHINOOK_ROOT}
      --work ${BLOCK_WORK}
    WORKING_DIRECTORY ${CHINOOK_ROOT})
  set_tests_properties(${test} PROPERTIES LABELS vecunit TIMEOUT 900 PROCESSORS 1)
endforeach()

block_test(noise_check_passes 1800 6 noise_rule_tests.py)
block_test(bad_input_noise_without_route_row 1800 6 noise_rule_tests.py)
block_test(noise_reroute_guard_held 3600 6 noise_rule_tests.py)
block_test(noise_released_nets 600 1 noise_rule_tests.py)

# The reroute hold guard against the record: refused below its bound before any scene session, and a
# check with the bound itself runs to the end.
block_test(bad_input_reroute_hold_below_noise 1800 6 noise_rule_tests.py)
block_test(bad_input_reroute_hold_without_hold_rows 1800 6 noise_rule_tests.py)

# The one-net record stops a run in step 3. One such run serves both tests: the second reads the
# start export that the first run left.
block_test(bad_input_structural_batch_exceeds_noise 5400 6 noise_rule_tests.py)
block_test(noise_reroute_guard_from_record 7200 6 noise_rule_tests.py)
set_tests_properties(bad_input_structural_batch_exceeds_noise PROPERTIES FIXTURES_SETUP one_net_run)
set_tests_properties(noise_reroute_guard_from_record PROPERTIES FIXTURES_REQUIRED one_net_run)

# Held route of a structural batch, judged by its DEF against the start and by signoff's routing check.
block_test(held_route_reduced 3600 6 held_route_tests.py)
block_test(held_route_release_rule 1800 1 held_route_tests.py)

# end to end
block_test(e2e_reduced_run 10800 6)
block_test(e2e_reduced_start 3600 4)
block_test(e2e_reduced 7200 4)
block_test(replay_reduced 1800 2)
block_test(replay_reduced_routed 5400 6)
block_test(e2e_reduced_decks 7200 4)

# The judgement and the replays read the run's outputs, and run side by side once it has finished.
# Replay runs even when a bar of the judgement fails, and neither runs when the run fails. The
# start's half of the judgement needs no run, so it starts beside it.
# COST starts the run ahead of every other test, since it and the judgement make the longest chain.
set_tests_properties(e2e_reduced_run PROPERTIES FIXTURES_SETUP e2e_run COST 100000)
set_tests_properties(e2e_reduced_start PROPERTIES FIXTURES_SETUP e2e_start COST 90000)
set_tests_properties(replay_reduced replay_reduced_routed e2e_reduced_decks PROPERTIES FIXTURES_REQUIRED e2e_run)
set_tests_properties(e2e_reduced PROPERTIES FIXTURES_REQUIRED "e2e_run;e2e_start" COST 50000)
set_tests_properties(replay_reduced PROPERTIES COST 40000)

# The tool's own release judgement (judge -signoff). The copy of the start with a slower gate needs no
# run, so it starts beside it, and the start that it judges serves the others through -start. It runs
# on two processors, which leaves room for precheck_reduced_run beside the end-to-end run. The
# result's judgement is then held to the tests' own judgement of the same result (e2e_reduced).
block_test(judge_signoff_bar_failed 1800 2 judge_tests.py)
block_test(judge_signoff_reduced 1800 4 judge_tests.py)
block_test(judge_signoff_agrees 600 1 judge_tests.py)
block_test(bad_input_judge_config_odb 600 1 judge_tests.py)
block_test(bad_input_judge_config_missing 600 1 judge_tests.py)
block_test(bad_input_judge_start_other 600 1 judge_tests.py)
set_tests_properties(judge_signoff_bar_failed PROPERTIES FIXTURES_SETUP release_start COST 95000)
set_tests_properties(judge_signoff_reduced PROPERTIES FIXTURES_REQUIRED "e2e_run;release_start"
  FIXTURES_SETUP release_result COST 45000)
set_tests_properties(e2e_reduced PROPERTIES FIXTURES_SETUP e2e_judged)
set_tests_properties(judge_signoff_agrees PROPERTIES FIXTURES_REQUIRED "release_result;e2e_judged")
set_tests_properties(bad_input_judge_start_other PROPERTIES FIXTURES_REQUIRED release_start)

# The end-to-end run's null ECO, read once the run has finished.
block_test(noise_record_hold_rows 600 1 noise_rule_tests.py)
set_tests_properties(noise_record_hold_rows PROPERTIES FIXTURES_REQUIRED e2e_run)

# The routed replay repeats the run's detailed route of the whole block, so it runs under
# make replay-reduced and not make test.
set_tests_properties(replay_reduced_routed PROPERTIES LABELS "block;routed")

# scripts/replay_full.py on a copy of the run whose folder is renamed after the run, as a full-size
# stage is. It routes the whole block twice, so it runs under make replay-reduced as well.
block_test(replay_full_noise_reduced 3600 6 replay_noise_tests.py)
set_tests_properties(replay_full_noise_reduced PROPERTIES FIXTURES_REQUIRED e2e_run LABELS "block;routed")

# signoff's drc, lvs and equiv on the run's result add about 450 s to a suite that already runs past
# its 20-minute aim, so they run under make decks-reduced rather than make test.
set_tests_properties(e2e_reduced_decks PROPERTIES LABELS "block;decks")

# Whole-die DRC comparison of the end-to-end result against the start, and of a copy of the result with
# a narrow M3 stripe planted. The deck on every window of both sides takes longer than make test allows,
# so they run under make drc-compare-reduced. The others read the GDS and deck reports that the first
# comparison keeps in its cache.
block_test(drc_compare_reduced 5400 2 drc_compare_tests.py)
block_test(drc_compare_reduced_planted 3600 2 drc_compare_tests.py)
block_test(bad_input_drc_compare_deck_stops 1800 2 drc_compare_tests.py)
block_test(bad_input_drc_compare_window_time_out 1800 2 drc_compare_tests.py)
block_test(bad_input_drc_compare_report_unreadable 1800 2 drc_compare_tests.py)
block_test(bad_input_drc_compare_pin_shapes 1800 2 drc_compare_tests.py)
set_tests_properties(drc_compare_reduced PROPERTIES FIXTURES_REQUIRED e2e_run FIXTURES_SETUP drc_compare)
set_tests_properties(drc_compare_reduced_planted bad_input_drc_compare_deck_stops
  bad_input_drc_compare_window_time_out bad_input_drc_compare_report_unreadable bad_input_drc_compare_pin_shapes
  PROPERTIES FIXTURES_REQUIRED "e2e_run;drc_compare")
set_tests_properties(drc_compare_reduced drc_compare_reduced_planted bad_input_drc_compare_deck_stops
  bad_input_drc_compare_window_time_out bad_input_drc_compare_report_unreadable bad_input_drc_compare_pin_shapes
  PROPERTIES LABELS "block;drc_compare")

# The deck's via rule as worded and as shipped, on copies of the result with a planted V5 cut, and
# the screen on copies of the start. The via tests and the split screen place their shapes where the
# GDS that drc_compare_reduced streamed is clear.
set(DRC_DECK_TESTS drc_compare_via_waived drc_compare_via_as_worded drc_compare_screen_planted
  drc_compare_screen_split drc_compare_screen_unchanged bad_input_drc_compare_deck_line_changed)
foreach(name ${DRC_DECK_TESTS})
  block_test(${name} 3600 2 drc_compare_tests.py)
endforeach()
set_tests_properties(${DRC_DECK_TESTS} PROPERTIES FIXTURES_REQUIRED "e2e_run;drc_compare"
  LABELS "block;drc_compare")

# Runs on a copy of the start with M2 over one pin of the planned batch held by another net. Their
# held routes cannot clear that pin before the router's last pass, which takes minutes, so they run
# under make held-failure-reduced and not make test.
block_test(held_route_released_run 10800 6 held_failure_tests.py)
block_test(held_route_blocked_run 10800 6 held_failure_tests.py)
set_tests_properties(held_route_released_run held_route_blocked_run PROPERTIES LABELS "block;held_failure")

# Runs whose setup names a stand-in rule check (tests/cases/rule_check/marker_check.py) that adds a marker
# on the merged net of the reduced batch or cannot be judged. Each run routes the batch and the two with a
# marker route it twice, so they run under make rule-check-reduced and not make test.
block_test(rule_check_marker_dropped 10800 6 rule_check_tests.py)
block_test(rule_check_marker_every_attempt 10800 6 rule_check_tests.py)
block_test(bad_input_rule_check_exit_2 7200 6 rule_check_tests.py)
block_test(bad_input_rule_check_no_box 7200 6 rule_check_tests.py)
block_test(bad_input_rule_check_no_added_row 7200 6 rule_check_tests.py)
set_tests_properties(rule_check_marker_dropped rule_check_marker_every_attempt bad_input_rule_check_exit_2
  bad_input_rule_check_no_box bad_input_rule_check_no_added_row PROPERTIES LABELS "block;rule_check")

# Check before the detailed route: one run on a setup with no structural guard or margins, judged by
# four tests. The run measures a null ECO of its own plan, or takes it from the cache.
block_test(precheck_reduced_run 10800 6 precheck_tests.py)
block_test(precheck_reduced_dropped 1800 1 precheck_tests.py)
block_test(precheck_reduced_attempts 600 1 precheck_tests.py)
block_test(precheck_reduced_route_line 600 1 precheck_tests.py)
block_test(precheck_reduced_replay 1800 2 precheck_tests.py)
set_tests_properties(precheck_reduced_run PROPERTIES FIXTURES_SETUP precheck_run)
set_tests_properties(precheck_reduced_dropped precheck_reduced_attempts precheck_reduced_route_line
  precheck_reduced_replay PROPERTIES FIXTURES_REQUIRED precheck_run)

# Check before the route on the case built for it, where one removal of the plan breaks the structural
# capacitance margin at the check and the other edits keep it. The test measures the null ECO of
# the case's own plan, or takes it from the cache, and needs no other test's outputs.
block_test(precheck_reduced_drop_one 3600 6 precheck_tests.py)

# planted faults
add_subdirectory(faults)
