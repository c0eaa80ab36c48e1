# Layout picture
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_32x46.lef
read_def $::env(STAGE_DEF)

# Scale the picture to the asked height, else 0.1 um a pixel
set resolution 0.1
if {[info exists ::env(IMAGE_HEIGHT)] && $::env(IMAGE_HEIGHT) ne ""} {
    set die [[ord::get_db_block] getDieArea]
    set height [expr {double([$die dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set resolution [expr {$height / $::env(IMAGE_HEIGHT)}]
}
save_image -resolution $resolution $::env(STAGE_IMAGE)
