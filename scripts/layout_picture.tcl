# Usage: PICTURE_DEF=X.def PICTURE_PNG=X.png [PICTURE_LEFS="A.lef B.lef"] [PICTURE_WIDTH=pixels]
#        [PICTURE_AREA="x0 y0 x1 y1"] QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# The whole die shows cells, macros and the upper grid; an area (in um) shows its clock nets as well.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    # Cells with their names and the clock nets; other signal nets and the rails would hide them
    save_image -width $width -area $::env(PICTURE_AREA) \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names true} \
        $::env(PICTURE_PNG)
} else {
    # Cells, macros and the upper grid; signal nets and rails would hide the cells
    save_image -width $width \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Layers/Metal1 false} \
        -display_option {Misc/Instances/Names true} \
        $::env(PICTURE_PNG)
}
