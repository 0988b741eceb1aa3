# run in openroad with QT_QPA_PLATFORM=offscreen: DEF, LEFS (blocks' abstracts) and PNG in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)

# blocks, cells and the grid, without the routing tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -width 1600 $::env(PNG)
