# Router checker on one strip of a routed database, as finish.tcl runs it on the whole die

read_db $::env(GCT_DRC_ODB)

# Box in database units (x0 y0 x1 y1), the GCell grid as the database holds it
drt::check_drc -box $::env(GCT_DRC_BOX) -output_file $::env(GCT_DRC_REPORT)
set block [ord::get_db_block]
utl::info FLW 95 "router DRC on [$block getName] within $::env(GCT_DRC_BOX): markers in $::env(GCT_DRC_REPORT)"
