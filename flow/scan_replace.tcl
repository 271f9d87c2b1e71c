# ============================================================================
# scan_replace.tcl : swap plain flops for scan flops
# ============================================================================
# Each DFFHQNxN becomes SDFHxN of the same threshold, under the same name, with
# its scan enable on the scan_en port. The scan inputs are stitched after the
# first global placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $master -> drive flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name  [$inst getName]
    set data  [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm SE]  connect $scan_enable
    if {$out ne "NULL"} {
        [$scan_flop findITerm QN] connect $out
    }
    incr swapped
}
puts "scan_replace: $swapped flops swapped for scan flops"
