# Floorplan picture: port strip, macro columns, channels, control region and spare clusters
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_32x46.lef
read_def $::env(STAGE_DEF)

# Scale the picture to the asked height, else 600 pixels
set image_height 600
if {[info exists ::env(IMAGE_HEIGHT)] && $::env(IMAGE_HEIGHT) ne ""} {
    set image_height $::env(IMAGE_HEIGHT)
}
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$height / $image_height}]

# Highlighting works only in the GUI, so open it offscreen for this one picture; it closes after.
# Hide shapes and nets, so that routing, the power grid and pins go. The port strip shows as its regions,
# standard cells as a faint placement density map in two-pixel bins (coarser bins draw a grid),
# the macros in cyan and the spare cells in magenta.
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Shape Types/Pin Names" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    gui::set_heatmap Placement ShowLegend 0
    gui::set_heatmap Placement GridX [expr {2 * $resolution}]
    gui::set_heatmap Placement GridY [expr {2 * $resolution}]
    gui::set_heatmap Placement Alpha 20
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set macros [select -type Inst -filter Master=fakeregfile_32x46 -highlight 2]
    set spares [select -type Inst -name spare_*_* -highlight 3]
    gui::clear_selections
    puts "floorplan image: $macros macros, $spares spare cells, [format %.3f $resolution] um a pixel"
    save_image -resolution $resolution $::env(STAGE_IMAGE)
} false
