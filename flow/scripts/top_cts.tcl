set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would become sinks of the register tree at
# no planned lead. Their clock pins leave the net here, and after the tree
# each gets a buffer of its own ahead of its registers.
set block [ord::get_db_block]
set ::sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            if {[$iterm getNet] ne "NULL"} {
                lappend ::sram_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
    }
}
utl::info FLW 941 "[llength $::sram_pins] SRAM clock pins are off the clock net until the tree stands."

# REGISTER TREE
source $::env(FLOW_SCRIPTS)/top_clock_tree.tcl
