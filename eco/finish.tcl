# ==============================================================================
# finish.tcl : fill of the ECO'd top after its Vt recovery
# ==============================================================================

read_db $::env(ECO_PLAN)
set block [ord::get_db_block]

# The base cells and nets were held through the ECO and its recovery
set released 0
foreach line [split [string trim [read [open $::env(ECO_HELD)]]] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "cell"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
    }
    incr released
}
puts "ECO: $released base cells and nets released"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_RESULT)
exit
