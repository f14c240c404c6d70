# ----------------------------------------------------------------------------
# scan_swap.tcl : every flop to its scan twin SDFHx1
# ----------------------------------------------------------------------------

# DFFHQNx1 and SDFHx1 store the same value on QN while SE is low. The odb
# swap refuses masters with more pins, so each flop is rebuilt under its own
# name with its nets moved across.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] "${name}__scan"]
    foreach pin {CLK D QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1"
global_connect
