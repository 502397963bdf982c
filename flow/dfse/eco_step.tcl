# One step of the top's ECO: flow/common/eco.tcl, with every instance and net that it creates
# given a name not yet in the database. The shared script names a split clock leaf's copy after
# the leaf's driver and net (<driver>_split, <net>_split), and a repaired gate enable's pads
# after the gate and a count from 1. The top's second round can split a leaf or repair a gate
# that its first round already changed, and the name is then taken: dbInst_create returned
# NULL and the repair step stopped (run 58). Here a taken name gets the suffix _2, or _3 and
# so on. flow/common/eco.tcl is an input of the tile's signed-off ECO stage, whose rounds never
# met a taken name, so the fix is made here and moves into that file when the tile is next
# rebuilt for another reason.

proc free_name {block find name} {
    if {[$block $find $name] eq "NULL"} {
        return $name
    }
    for {set suffix 2} {[$block $find ${name}_$suffix] ne "NULL"} {incr suffix} {}
    return ${name}_$suffix
}

rename ::odb::dbInst_create ::odb::dbInst_create_any_name
proc ::odb::dbInst_create {block master name args} {
    ::odb::dbInst_create_any_name $block $master [free_name $block findInst $name] {*}$args
}

rename ::odb::dbNet_create ::odb::dbNet_create_any_name
proc ::odb::dbNet_create {block name args} {
    ::odb::dbNet_create_any_name $block [free_name $block findNet $name] {*}$args
}

source flow/common/eco.tcl
