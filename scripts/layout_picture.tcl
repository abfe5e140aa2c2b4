# Usage: PICTURE_DEF=X.def PICTURE_PNG=X.png [PICTURE_LEFS="A.lef B.lef"] [PICTURE_WIDTH=pixels]
#        [PICTURE_AREA="x0 y0 x1 y1"] [PICTURE_TREE=name] QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# The whole die shows cells, macros and the upper grid; an area (in um) shows its clock nets as well.
# PICTURE_TREE draws a buffer tree that the flow built, named after its port (scan_en): its buffers
# and every net of it but the first level's, which reach the registers, over the cells and macros
# with the grid left out. Highlighting needs the GUI: run openroad with -gui under the offscreen
# platform, which then writes an image only of a given area, so the die's area is given.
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
if {[info exists ::env(PICTURE_TREE)] && $::env(PICTURE_TREE) ne ""} {
    set tree $::env(PICTURE_TREE)
    set block [ord::get_db_block]
    set buffers 0
    foreach inst [$block getInsts] {
        if {[string match ${tree}_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 1
            incr buffers
        }
    }
    set nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name eq $tree || ([string match ${tree}_* $name] && ![string match ${tree}_tree_l0_* $name])} {
            gui::highlight_net $name 1
            incr nets
        }
    }
    if {$buffers == 0} {
        error "layout_picture: no buffer of the tree $tree in $::env(PICTURE_DEF)"
    }
    puts "PICTURE tree $tree: $buffers buffers, $nets nets drawn"
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    save_image -width $width \
        -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}] \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Layers/Metal1 false} \
        $::env(PICTURE_PNG)
} elseif {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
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
