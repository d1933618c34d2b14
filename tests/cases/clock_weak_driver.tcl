# Every buffer and clock gate of the clk tree moved from SLVT to the LVT cell
# of the same footprint, for the clock checks to reject

source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {GCT_ODB GCT_CASE_ODB} {
  if {![info exists ::env($name)]} {
    utl::error CHK 60 "$name is not set"
  }
}
load_checkpoint $::env(GCT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# The cells keep their footprint, so that the routed wires still reach their
# pins. A BUFx2 in place of the root passed every clock check of the release
# layout, and BUFx2 cells on the whole trunk left nets without pins in the
# extraction, which the SPEF reader rejects. LVT on the trunk and taps alone
# still passed (325.3 ps, 42.1 ps).
set weakened 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_} [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} weak]} {
    continue
  }
  $inst swapMaster [$db findMaster $weak]
  incr weakened
}
if {$weakened == 0} {
  utl::error CHK 63 "no SLVT clock buffer or gate to swap"
}
write_db $::env(GCT_CASE_ODB)
utl::info CHK 62 "$weakened clock buffers and gates moved from SLVT to LVT into $::env(GCT_CASE_ODB)"
