# -----------------------------------------------------------------------------
# views.tcl : hand-off abstract, netlists, parasitics and timing models
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set part      [setting_from_env VIEW_PART   model]
set corner    [setting_from_env VIEW_CORNER ss_100C_1v60]
set mode      [setting_from_env VIEW_MODE   func]
set views_dir [setting_from_env VIEWS_DIR   build/views]
set view_sdc  [setting_from_env VIEW_SDC    $views_dir/work/$mode.sdc]
set view_lib  [setting_from_env VIEW_LIB    $views_dir/$design_top.$mode.$corner.lib]

set libraries [dict map {name views} $check_corners {lindex $views 0}]
set rules     [dict map {name views} $check_corners {lindex $views 1}]
set spef      $views_dir/$design_top.$corner.spef
if {![dict exists $libraries $corner] || $part ni {abstract parasitics model}} {
  puts "views: FAIL no view $part at $corner"
  exit 1
}
file mkdir $views_dir/work

# =============================================================================
# Abstract and netlists
# =============================================================================

if {$part eq "abstract"} {
  read_libraries
  read_db $results_dir/final.odb

  # Every layer in use is blocked over the die, pins included. The pins are
  # opened afterwards, outside the layout tool.
  write_abstract_lef -bloat_occupied_layers $views_dir/work/$design_top.blocked.lef
  write_verilog $views_dir/$design_top.v
  write_verilog -include_pwr_gnd $views_dir/$design_top.pg.v
  puts "views: abstract and netlists written to $views_dir"
  exit
}

# =============================================================================
# Parasitics
# =============================================================================

read_liberty [dict get $libraries $corner]
foreach view $sram_lib { read_liberty $view }
read_db $results_dir/final.odb

if {$part eq "parasitics"} {
  extract_parasitics -ext_model_file [dict get $rules $corner]
  write_spef $spef
  puts "views: parasitics at $corner written to $spef"
  exit
}

# =============================================================================
# Timing model
# =============================================================================

# One corner a session, since with several corners loaded the fast model
# takes the slow clock-to-output. The timer sees the extracted wires only
# once the SPEF is read back.
read_spef $spef
set mode_source [view_source $view_sdc $mode]
set sdc_file $view_sdc
read_constraints

set scratch $view_lib.written
write_timing_model -library_name ${design_top}_${mode}_$corner $scratch

# The writer's comments give way to the project's mark, which also says
# where the early times stand.
set handle [open $scratch]
set text   [read $handle]
close $handle
regsub -all -line {^[ ]*/\*.*\*/[ ]*\n} $text {} text
set mark [join [list \
  "/* [string repeat - 74]" \
  "   [file tail $view_lib] : generated timing model, do not edit" \
  "   [string repeat - 74] */" \
  "/* Written by flow/views.tcl (make views) from the routed layout and" \
  "   $mode_source at $corner. The delay arcs are nominal, so the" \
  "   chip derates them as its own cells, while the setup and hold arcs hold" \
  "   the block's derates. The timing groups with an sdf_cond hold the early" \
  "   times. */"] \n]
set handle [open $view_lib w]
puts $handle $mark
puts -nonewline $handle $text
close $handle
file delete $scratch
puts "views: $mode model at $corner written to $view_lib"
