# Setup of every layout stage, run from the project root with BLOCK set

set block_name $::env(BLOCK)
set build_dir build/$block_name
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads 4
if {[info exists ::env(LAYOUT_THREADS)]} {
    set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads

# Options of the hold repair that only the team's router takes come from its
# hook (see layout_hook); elsewhere the repair runs with OpenROAD's own.
set hold_repair_options {}
source flow/$block_name/setup.tcl
if {[info exists ::env(FUNC_SDC)]} {
    set func_sdc $::env(FUNC_SDC)
}

# Liberty of one corner (SS, TT or FF): flops RVT, logic in three Vt, then macros.
proc liberty_files {corner} {
    global lib_dir macro_libs
    set files [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
    foreach vt {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib.gz
        }
    }
    if {[dict exists $macro_libs $corner]} {
        lappend files {*}[dict get $macro_libs $corner]
    }
    return $files
}

# Reads an SDC and stops at any query in it that finds nothing, which OpenSTA
# would only warn about before dropping the constraint.
proc read_constraints {sdc args} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::loose_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc {*}$args $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "constraint in $sdc: $message"
    }
}

# Setup is closed at SS; the tile's views are written at each corner.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach file [liberty_files $corner] { read_liberty $file }

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_R DFFLQ* DFFASRHQN* DHL* DLL*}

# Timing scenes of the stages from the clock tree on: both modes at SS and FF.
# The FF views come in after the SS ones, so cells keep the SS pins and
# functions and each scene takes its own delays.
set scenes {func_SS func_FF shift_SS shift_FF}
proc timing_scenes {} {
    global func_sdc shift_sdc
    foreach file [liberty_files FF] { read_liberty $file }
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {SS FF} {
            define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner]
        }
    }
    # The scenes come first, since the SDC measures the tree's arrival in them.
    read_constraints $func_sdc -mode func
    read_constraints $shift_sdc -mode shift
    set_scene func_SS
    set ::scenes_loaded 1
}

# The SDCs again, so that port budgets count from the built tree.
proc follow_tree {} {
    global func_sdc shift_sdc
    set ::clock_tree_built 1
    read_constraints $func_sdc -mode func
    read_constraints $shift_sdc -mode shift
    set_scene func_SS
}

# Wire estimates, with clock wires on M5: the platform's clock default of about
# 51 ohm/um, against 19 on M5, would build a deeper tree than routing needs.
proc wire_estimates {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Settings that only the team's router has stay with the tools: a stage calls
# its hook by name once the design is loaded, and runs without it elsewhere.
proc layout_hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
    }
}
