# SRAM clock pins off the clock net while the tree is built

# The tree builder would put the SRAMs on a macro tree of their own and
# balance it against the flops only coarsely. The SRAMs are taken off the
# net here and hung on the leaf of their capture flops afterwards
# (clock_post.tcl), so that the read path sees no skew from the tree.
set ::sram_clock_pins {A_CLK B_CLK}
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    foreach pin $::sram_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock_pre: [$inst getName]/$pin is not connected"
        }
        lappend ::sram_clock_nets [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_nets] != 8} {
    error "clock_pre: expected 8 SRAM clock pins, found [llength $::sram_clock_nets]"
}
puts "clock_pre: [llength $::sram_clock_nets] SRAM clock pins taken off the clock net"
