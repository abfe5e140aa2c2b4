# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
array set corner_name {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# Outside settings win over the level's defaults
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_platform {corner} {
    global platform_dir sram_dir sram_master corner_name block_views
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_master.lef
    foreach {lef lib} $block_views {
        read_lef $lef
    }
    set suffix $corner_name($corner)
    read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    regsub {_m40C$} $suffix {_m55C} sram_suffix
    read_liberty $sram_dir/lib/${sram_master}_$sram_suffix.lib
    foreach {lef lib} $block_views {
        read_liberty [string map [list CORNER $corner] $lib]
    }
}

proc read_constraints {sdc} {
    global platform_dir
    set ::clock_tree_built 0
    read_sdc $sdc
    source $platform_dir/setRC.tcl
}

# TRACKS AND LAYERS
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_level_layers {} {
    global signal_layers layer_adjustments
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# AREA
proc instance_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

proc design_areas {} {
    set cells 0.0
    set srams 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::sram_master} {
            set srams [expr {$srams + [instance_area $inst]}]
        } elseif {![$master isBlock]} {
            set cells [expr {$cells + [instance_area $inst]}]
        }
    }
    list $cells $srams
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# STAGE DATABASES
proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    file delete -force $build_dir/final.def
    file link -symbolic $build_dir/final.def $stage.def
}

# Cells and SRAMs over the core less the partitions and the clock strip
proc utilization {} {
    global south_strip
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set free [expr {[$core area] / 1e6}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $::sram_master} {
            set free [expr {$free - [core_overlap [$inst getBBox]]}]
        } else {
            set used [expr {$used + [instance_area $inst]}]
        }
    }
    if {[info exists south_strip]} {
        set strip [odb::Rect x 0 0 [[$block getDieArea] xMax] [ord::microns_to_dbu $south_strip]]
        set free [expr {$free - [core_overlap $strip]}]
    }
    list [expr {$used / $free}] $free
}

proc core_overlap {box} {
    set core [[ord::get_db_block] getCoreArea]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    expr {max($dx, 0) * max($dy, 0) / 1e6}
}

proc report_stage {stage} {
    global build_dir
    set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    lassign [utilization] share free
    puts [format "FLOW %s: worst setup slack %.3f ns, WNS %.3f ns, TNS %.3f ns (slow corner)" \
        $stage $worst [expr {min($worst, 0.0)}] $tns]
    puts [format "FLOW %s: utilization %.1f%% of %.0f um2" $stage [expr {100 * $share}] $free]
    file mkdir $build_dir/reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/$stage.setup.rpt
}
