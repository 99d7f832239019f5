# -----------------------------------------------------------------------------
# place_image.tcl : picture of the placed design
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lef { read_lef $view }
set stage [setting_from_env IMAGE_STAGE 3_place]
read_def $results_dir/$stage.def

# supply straps hide the cells, so they are dropped from this session only
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 1.5 $results_dir/$stage.png
