# Layout picture of a stage database, with the units in colour

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units
select -type Inst -name {u_front_end/*} -highlight 0
select -type Inst -name {u_traceback/*} -highlight 1
foreach unit {u_traceback/u_output u_core_config u_ring_node u_ring_reset} {
    select -type Inst -name "$unit/*" -highlight 2
}
foreach cells {write* read* rd_data* _*} {
    select -type Inst -name "u_bank?/$cells" -highlight 3
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 2000 $::env(PICTURE_PNG)
exit
