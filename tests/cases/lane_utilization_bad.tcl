# Lane database with 2,000 more BUFx12f cells than it was routed with, as if its logic had
# grown by half after the outline was sized
read_db $env(ZAE_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set i 0} {$i < 2000} {incr i} {
  odb::dbInst_create $block $master extra_buffer_$i
}
write_db $env(ZAE_TARGET)
