# sourced by flat_timing.tcl and flat_clock.tcl, which set check to their own name first

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the table goes to the log and to the check's own report
proc say {{text ""}} {
    global report_file
    puts $text
    if {[info exists report_file]} {
        set channel [open $report_file a]
        puts $channel $text
        close $channel
    }
}

# a missing or unreadable input ends the check as a failure, never as a pass
proc refuse {text} {
    global check
    say "$check: FAIL $text"
    exit 1
}

proc limit {name default} {
    set value [setting $name $default]
    if {![string is double -strict $value]} {
        refuse "$name = '$value' is not a number"
    }
    return $value
}

proc need_file {file} {
    if {![file isfile $file] || ![file readable $file]} {
        refuse "cannot read $file"
    }
}

set root [file normalize [setting FLAT_ROOT [pwd]]]
set out [file normalize [setting FLAT_OUT $root/build/flat]]
file mkdir $out

# corner
set corner [setting FLAT_CORNER slow]
set report_file $out/${check}_$corner.txt
file delete $report_file
switch -- $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        refuse "unknown corner '$corner' (slow or fast)"
    }
}

# inputs, from the OUT folders as the full sign-off run leaves them
set part_out [setting FLAT_PART_OUT $root/build/signoff/trk_part]
set top_out [setting FLAT_TOP_OUT $root/build/signoff/trk_top]
set part_netlist [setting FLAT_PART_NETLIST $part_out/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST $top_out/layout/final.v]
set part_spef [setting FLAT_PART_SPEF $part_out/parasitics/$cell_corner.spef]
set top_spef [setting FLAT_TOP_SPEF $top_out/parasitics/$cell_corner.spef]
set parts [setting FLAT_PARTS {u_part0 u_part1 u_part2 u_part3}]
set cell_lib_dir [setting FLAT_CELL_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
set sram_lib_dir [setting FLAT_SRAM_LIB_DIR [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
set libs [setting FLAT_LIBS [list \
    $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib \
    $sram_lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    $sram_lib_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]]
set sdc_files [dict create \
    func [setting FLAT_SDC_FUNC constraints/trk_top_func.sdc] \
    shift [setting FLAT_SDC_SHIFT constraints/trk_top_shift.sdc]]

foreach file [list $part_netlist $top_netlist $part_spef $top_spef {*}$libs] {
    need_file $file
}
cd $root
foreach file [dict values $sdc_files] {
    need_file $file
}

foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        refuse "cannot read $lib: $message"
    }
}
foreach netlist [list $part_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        refuse "cannot read $netlist: $message"
    }
}

# a mode is loaded by linking afresh because constraints can't be unloaded. Linking drops
# the parasitics too, so they are read again each time.
proc load_mode {mode} {
    global top_spef part_spef parts sdc_files
    if {![dict exists $sdc_files $mode]} {
        refuse "unknown mode '$mode' (func or shift)"
    }
    if {[catch {link_design trk_top} message] || $message eq "0"} {
        refuse "cannot link trk_top with trk_part as a module: $message"
    }
    foreach part $parts {
        if {[llength [get_cells -quiet $part]] != 1 || [get_property [get_cells $part] ref_name] ne "trk_part"} {
            refuse "$part is not a trk_part module in the linked top"
        }
    }
    if {[catch {read_spef $top_spef} message]} {
        refuse "cannot read $top_spef: $message"
    }
    foreach part $parts {
        if {[catch {read_spef -path $part $part_spef} message]} {
            refuse "cannot read $part_spef for $part: $message"
        }
    }
    check_annotation

    set ::clock_tree_built 1
    if {[catch {read_sdc [dict get $sdc_files $mode]} message]} {
        refuse "cannot read [dict get $sdc_files $mode]: $message"
    }
    set_propagated_clock [all_clocks]
}

# every driver with a load must have its wires, and every load must be joined to its driver
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        refuse "parasitic annotation report not understood:\n$text"
    }
    set missing {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            refuse "annotation report names an unknown pin $name"
        }
        if {[llength [get_fanout -from $pin -pin_levels 1]] > 1} {
            lappend missing $name
        }
    }
    say "parasitics: $unannotated unannotated drivers, [llength $missing] of them with loads; $partial partially annotated"
    if {[llength $missing] || $partial} {
        say [join [lrange $missing 0 19] \n]
        refuse "parasitics missing on [llength $missing] loaded drivers, partial on $partial"
    }
}
