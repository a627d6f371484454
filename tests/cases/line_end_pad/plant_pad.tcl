# Supply pad planted beside a bank pin

source flow/nlm_tile/settings.tcl
source flow/common/line_ends.tcl
read_db $::env(BUILD_DIR)/nlm_tile/eco/nlm_tile.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find a signal pin on a bank's west edge, with its wire
set target {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
        continue
    }
    set west [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box xMin] == $west} {
            set target [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]]
            break
        }
    }
    if {[llength $target]} {
        break
    }
}
if {![llength $target]} {
    error "no bank pin with a wire found on a west edge"
}

# Plant a VIA45 pad 33 nm east of the pin and 12 nm off its track
lassign $target pin_east pin_y name
set swire [lindex [[$block findNet $settings(ground_net)] getSWires] 0]
set x [expr {$pin_east + round(0.033 * $dbu) + round(0.023 * $dbu)}]
set y [expr {$pin_y - round(0.012 * $dbu)}]
odb::dbSBox_create $swire [$tech findVia VIA45] $x $y STRIPE
puts "case: pad planted at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um beside the pin of $name"

check_m4_line_ends
