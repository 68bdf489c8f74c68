# Broken copy of a layout's spare cells
# Writes BROKEN_DB from STAGE_DB with one spare gate no longer dont_touch, one
# with an input taken off its tie, and one moved onto a gearbox input register.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
read_kit {slow}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Pick three spare gates
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_(nand2|nor2|inverter)_[0-9]+$} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] < 3} {
    error "break_spares: fewer than three spare gates"
}
lassign $gates held untied moved

# Break each
$held setDoNotTouch 0
$untied setDoNotTouch 0
[[$untied findITerm A] getNet] setDoNotTouch 0
[$untied findITerm A] disconnect
set register [lindex [spare_keepout_registers] 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$register getLocation]
puts "break_spares: [$held getName] not dont_touch, [$untied getName] input A open, [$moved getName] onto [$register getName]"

write_db $::env(BROKEN_DB)
