set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(PICTURE).def
source flow/$::env(LEVEL)/settings.tcl
save_image -width $picture_width $::env(BUILD)/$::env(PICTURE).png
