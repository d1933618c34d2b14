# Gemlik-CT synthesis, run by make synth (yosys -c)
yosys -import
package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top gemlik_ct
set results [setting GCT_BUILD_DIR build/$top]
file mkdir $results

# Libraries
# The SS_EOL LVT views drive mapping, so that ABC sizes for the corner that sets the clock.
set lib_dir [setting GCT_LIB_DIR build/lib]/SS_EOL
set cell_libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_LVT_SS_*_EOL.lib]]
if {[llength $cell_libs] != 5} { error "expected five LVT SS_EOL libraries in $lib_dir, found [llength $cell_libs]: run make libs" }
set seq_lib [lsearch -inline -glob $cell_libs *_SEQ_*]
set sram_lib $lib_dir/fakeram_256x128_SS_EOL.lib

foreach lib $cell_libs {
    read_liberty -lib $lib
}
read_liberty -lib $sram_lib

# RTL
# yosys-slang elaborates at once, so FIFO_DEPTH goes in as a top-level override (chparam has no AST to work on).
set rtl_dir [setting GCT_RTL_DIR rtl]
set sources [lsort [glob -nocomplain $rtl_dir/*.sv]]
if {![llength $sources]} { error "no SystemVerilog sources in $rtl_dir" }
set depth [setting FIFO_DEPTH 8]
set threads [setting FLOW_THREADS 4]
read_slang --top $top --keep-hierarchy --ignore-assertions -j $threads -G FIFO_DEPTH=$depth {*}$sources
hierarchy -check -top $top

# Coarse and fine generic synthesis, hierarchy kept
# No generic ABC pass: the one mapping run below sees the cell library.
# There is no optimization across the hierarchy either. With it, unread bits
# of a module's outputs lost their register names (two of the scheduler's
# op_step flops), and the sign-off comparison with the RTL could not pair
# 1,635 registers.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt_clean -purge

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*_ t:\$_*DLATCH*_

# Flip-flops
set dont_use {}
foreach pattern [setting SYNTH_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}] {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge
setundef -zero

# Gates
set period [setting CLOCK_PERIOD 1120]
set constr [open $results/abc.constr w]
puts $constr "set_driving_cell [setting ABC_DRIVER BUFx4_ASAP7_75t_L]"
puts $constr "set_load [setting ABC_LOAD_FF 4.0]"
close $constr
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -D $period -constr $results/abc.constr
opt_clean -purge

# Cells by module
# yosys-slang gives every instance its own module (name$path). stat's area of a module
# includes its submodules, so their share is taken off.
set stat_args [concat $liberty_args -liberty $sram_lib]
set modules [dict get [json::json2dict [tee -q -s result.string stat -json {*}$stat_args]] modules]
set instances [dict create $top 1]
set pending [list $top]
while {[llength $pending]} {
    set parent [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict for {type count} [dict get $modules \\$parent num_cells_by_type] {
        if {![dict exists $modules \\$type]} continue
        if {[dict exists $instances $type]} { error "$type is instantiated from more than one module" }
        dict incr instances $type [expr {$count * [dict get $instances $parent]}]
        lappend pending $type
    }
}

set rows {}
set by_module [dict create]
dict for {name copies} $instances {
    set counts [dict create cells 0 flops 0 macros 0]
    set area [dict get $modules \\$name area]
    dict for {type count} [dict get $modules \\$name num_cells_by_type] {
        if {[dict exists $modules \\$type]} {
            set area [expr {$area - $count * [dict get $modules \\$type area]}]
            continue
        }
        dict incr counts cells $count
        if {[string match {DFF*} $type] || [string match {SDF*} $type]} { dict incr counts flops $count }
        if {[string match {fakeram*} $type]} { dict incr counts macros $count }
    }
    lassign [split $name \$] module path
    if {$path eq ""} { set path $top }
    lappend rows [list $path $module {*}[dict values $counts] $area]
    foreach {key value} [list copies 1 {*}$counts area $area] {
        if {![dict exists $by_module $module $key]} { dict set by_module $module $key 0 }
        dict set by_module $module $key [expr {[dict get $by_module $module $key] + $value * $copies}]
    }
}

set report [open $results/synth_cells.rpt w]
puts $report "Cells by module at FIFO_DEPTH=$depth, mapped to LVT at SS_EOL, before flattening"
puts $report "(area in um2; macros count as cells and in area)"
puts $report ""
puts $report [format "%-22s %6s %8s %7s %6s %11s" module copies cells flops macros area]
set totals [dict create cells 0 flops 0 macros 0 area 0.0]
foreach module [lsort [dict keys $by_module]] {
    dict with by_module $module {
        puts $report [format "%-22s %6d %8d %7d %6d %11.2f" $module $copies $cells $flops $macros $area]
        foreach key {cells flops macros area} { dict set totals $key [expr {[dict get $totals $key] + [set $key]}] }
    }
}
dict with totals {
    puts $report [format "%-22s %6s %8d %7d %6d %11.2f" total "" $cells $flops $macros $area]
}
puts $report ""
puts $report [format "%-44s %-18s %8s %7s %11s" instance module cells flops area]
foreach row [lsort -index 0 $rows] {
    lassign $row path module cells flops macros area
    puts $report [format "%-44s %-18s %8d %7d %11.2f" $path $module $cells $flops $area]
}
close $report
set report [open $results/synth_cells.rpt]
log [read $report]
close $report

# Flat netlist
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge
tee -o $results/synth_check.rpt check -mapped
check -assert -mapped
tee -o $results/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
