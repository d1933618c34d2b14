# Final layout with weakened drivers and a faster hold path, for the ECO round

source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {GCT_ODB GCT_CASE_ODB} {
  if {![info exists ::env($name)]} {
    utl::error CHK 70 "$name is not set"
  }
}
load_checkpoint $::env(GCT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swaps
# Every new master keeps the pin shapes of the old one, so the routed wires
# still reach their pins. INVx1 and INVx2 have the same pins, and the two
# BUFx2 go back to the LVT flavor that the finishing stage moved them from.
# The two worst hold paths at FF on the release layout (+5.3 ps), into
# u_table.g_bank[6].u_sram.u_macro/wd_in[70] and the SI pin of
# u_ingress0.g_entry[5].data[86]_reg, move to SLVT with their launching
# registers.
set swaps {
  _46480_ INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L
  _59108_ INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L
  _46451_ INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L
  _58947_ INVx2_ASAP7_75t_L INVx1_ASAP7_75t_L
  wire24395 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  wire33548 BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  hold29870 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  _62021_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
  place19154 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  u_table.g_bank[6].wdata[70]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
  hold29846 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  u_ingress0.g_entry[2].data[86]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
}
foreach {name from to} $swaps {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error CHK 71 "$name is not a $from in $::env(GCT_ODB)"
  }
  $inst swapMaster [$db findMaster $to]
  utl::info CHK 72 "$name: $from to $to"
}
write_db $::env(GCT_CASE_ODB)
write_def [file rootname $::env(GCT_CASE_ODB)].def

# Parasitics beside the database, where the ECO round looks for them. The
# database and its DEF are written first, because the extraction rewrites
# their wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(GCT_CASE_ODB)].spef
utl::info CHK 73 "[expr {[llength $swaps] / 3}] cells swapped into $::env(GCT_CASE_ODB)"
