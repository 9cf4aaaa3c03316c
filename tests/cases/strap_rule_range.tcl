# Copy of a database with a width-range SPACING rule added on M7
# Usage: CASE_SOURCE=FILE CASE_OUTPUT=FILE openroad -exit tests/cases/strap_rule_range.tcl

read_db $::env(CASE_SOURCE)
set layer [[ord::get_db_tech] findLayer M7]

# The range takes in the 0.544 um straps.
set rule [odb::dbTechLayerSpacingRule_create $layer]
$rule setSpacing [ord::microns_to_dbu 0.1]
$rule setRange [ord::microns_to_dbu 0.3] [ord::microns_to_dbu 0.6]
puts "strap_rule_range: M7 SPACING 0.1 RANGE 0.3 0.6 added"
write_db $::env(CASE_OUTPUT)
