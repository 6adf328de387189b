# Take the SRAM clock pins off the clock net before the tree is built

# The tree builder would put every SRAM on a macro tree of its own, clocked well before the
# registers, and hold repair at the SRAM inputs would then need thousands of buffers.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    set net_name [[$clock_pin getNet] getName]
    dict set ::sram_clock_nets [$inst getName] $net_name
    puts "pre_cts: [$inst getName]/clk taken off $net_name"
    $clock_pin disconnect
}
