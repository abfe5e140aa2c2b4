# Usage: PICTURE_DEF=X.def PICTURE_PNG=X.png PATH_CELLS=cells.txt [PICTURE_LEFS="A.lef"]
#        QT_QPA_PLATFORM=offscreen openroad -exit scripts/path_picture.tcl
# A picture of the area around one timing path, its cells highlighted; the nets are left out, since
# the routing would hide the cells. Highlighting needs the GUI: run openroad with -gui under the
# offscreen platform. PATH_CELLS is what scripts/worst_path.py prints: a title line, then one
# instance a line.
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
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set lines [split [string trim [read [open $::env(PATH_CELLS)]]] \n]
set cells [lrange $lines 1 end]
set boxes {}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # The layout keeps the brackets of bus names escaped
        set name [string map {[ \\[ ] \\]} $name]
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "path_picture: no instance $name in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    gui::highlight_inst $name 0
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set margin [expr {20 * $units}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {double($value) / $units}}]
puts "PICTURE [lindex $lines 0]: [llength $cells] cells in [format {%.1f x %.1f um} \
    [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]"
save_image -width 1600 -area $area \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
