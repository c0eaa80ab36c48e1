# Layout picture
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_32x46.lef
read_def $::env(STAGE_DEF)
save_image -resolution 0.1 $::env(STAGE_IMAGE)
