set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef [file join [file dirname [info script]] .. tests cases checks dms_tap_outline.lef]
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
