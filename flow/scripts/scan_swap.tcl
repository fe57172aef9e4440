# Every flop becomes its scan twin (DFFHQNxN to SDFHxN, same drive and threshold voltage)
# before the core is sized, so that the starting utilization counts the scan area. The
# twin keeps the register's name, and its SE pin joins scan_en. SI stays open until the
# chains are stitched after the first global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach cell [get_cells -filter "ref_name =~ DFFHQN*"] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for [[$inst getMaster] getName] ($name)"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength [get_cells -quiet -filter "ref_name =~ DFF*"]] > 0} {
    utl::error FLW 902 "flops without a scan twin remain after the swap"
}
utl::info FLW 903 "scan swap: $swapped flops"
