# Four scan chains stitched by location, on the partition's scan ports
source [file join [file dirname [info script]] .. common scan.tcl]

# A synchronizer's first stage must feed only its second stage, so no chain
# ends on one.
stitch_scan_chains 4 scan_in scan_out scan_en $::env(RESULTS_DIR)/scan_chains.txt {*.stage1*}

# Port buffers
# The chains reach the scan ports straight from their first and last flops,
# after the flow has buffered the other ports. Each scan port gets a buffer
# of its own at the port, so its wire outside and inside is driven and loaded
# by one cell.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set only [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$only ne "" && [string match sg13g2_buf_* [[$only getMaster] getName]] &&
        [llength [$net getBTerms]] == 1} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_[string map {[ _ ] {}} $name]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "scan_port_[string map {[ _ ] {}} $name]"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    puts "scan: buffer [$buffer getName] at port $name"
}
