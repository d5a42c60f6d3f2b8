# ============================================================================
# spares_fix.tcl -- spare cells fixed after legalization
# ============================================================================

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
puts "Spares: $spares fixed in place"
