# Keep the divided clock's buffer

# The SDC of mode half puts the divided clock on this buffer's output. The flow's buffer removal
# before global placement would take it out, and the generated clock would then match nothing.
# The divider flop and the mux stay free, because the tree builder must reconnect their clock
# pins and stops on a dont-touch instance (ODB-0370).
set clock_buffer [get_cells -quiet -hierarchical *u_clkdiv_buf]
if {[llength $clock_buffer] != 1} {
    error "pre_floorplan: expected one divided-clock buffer, found [llength $clock_buffer]"
}
set_dont_touch $clock_buffer
