# Lane database with BUFx12f cells added for two points of the core, as if its logic had
# grown by a tenth after the outline was sized
read_db $env(ZAE_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.02 * [$core dx] * [$core dy] / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master extra_buffer_$i
}
puts "lane_utilization_bad: $count buffers added"
write_db $env(ZAE_TARGET)
