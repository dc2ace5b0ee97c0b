# Picture of a layout for the README, drawn by OpenROAD's viewer without a window
# Environment: DEF (layout), IMAGE (PNG to write)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF)

# About 600 pixels across the die, in the viewer's default colours
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 600.0}] $::env(IMAGE)
exit
