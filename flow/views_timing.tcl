# ----------------------------------------------------------------------
# views_timing.tcl   Liberty model and SPEF of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session (VIEWS_CORNER = slow or fast). With both corners
# loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the top.
set corner ""
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}
set suffixes {slow ss fast ff}
if {![dict exists $suffixes $corner]} {
    error "views: VIEWS_CORNER must be slow or fast, not '$corner'"
}
set suffix [dict get $suffixes $corner]
set ::env(FLOW_CORNERS) $corner

set database $flow_dir/6_final.odb
if {[info exists ::env(VIEWS_DB)] && $::env(VIEWS_DB) ne ""} {
    set database $::env(VIEWS_DB)
}
set views_dir [file normalize [file join [file dirname [info script]] .. build views]]
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set views_dir $::env(VIEWS_DIR)
}
set parasitics extraction
if {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) ne ""} {
    set parasitics $::env(VIEWS_PARASITICS)
}
if {$parasitics ni {extraction placement}} {
    error "views: VIEWS_PARASITICS must be extraction or placement, not '$parasitics'"
}
if {![file readable $database]} {
    error "views: cannot read $database"
}
file mkdir $views_dir $views_dir/model

# ======================================================================
# Design and corner
# ======================================================================

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "views: $database holds no block"
}
set_thread_count $num_cores
read_views

# ======================================================================
# Parasitics
# ======================================================================

# The routed database is extracted ahead of the SDC, as at sign-off, so
# that the port budgets' reference registers are chosen on routed clocks.
set spef $views_dir/poteau_memc_$suffix.spef
if {$parasitics eq "extraction"} {
    # Extraction on a database without wires would give pin loads only.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        error "views: $unrouted signal nets of $database have no wires, so it cannot be extracted"
    }

    # The RCX rules hold no via resistance, and the technology LEF none
    # either, so the cuts take the platform's values from setRC.tcl. The
    # platform has one set of rules, so both corners get the same RC.
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# ======================================================================
# Model constraints
# ======================================================================

# write_timing_model adds the delay of a port's driving cell to every arc
# from that port, which the top then counts twice. The model is written
# from a copy of the functional SDC without set_driving_cell.
set model_sdc $views_dir/model/func_model.sdc
set input [open $::env(FLOW_SDC)]
set lines [split [read $input] \n]
close $input
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} [string trimright $line]]} {
            error "views: a continued set_driving_cell line in $::env(FLOW_SDC) cannot be dropped safely"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
set output [open $model_sdc w]
puts -nonewline $output [join $kept \n]
close $output
puts "views: $model_sdc written without $dropped set_driving_cell lines"

set ::clock_tree_built 1
set ::env(FLOW_SDC) $model_sdc
read_constraints
set_propagated_clock [all_clocks]

# Unrouted databases only, for trials before the final database
if {$parasitics eq "placement"} {
    estimate_parasitics -placement -spef_file $spef
}

# ======================================================================
# Timing model
# ======================================================================

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set liberty $views_dir/poteau_memc_$suffix.lib
write_timing_model -library_name poteau_memc_$suffix -cell_name poteau_memc $liberty

# Supply pins as pg_pin groups
#
# write_timing_model lists VDD and VSS as plain inputs. They are turned
# into pg_pin groups with a voltage map at the corner's supply, so that
# the top's power intent and the LEF agree with the model.
set handle [open $liberty]
set text [read $handle]
close $handle
if {![regexp {\n([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent volts]} {
    error "views: $liberty has no nom_voltage"
}
foreach {supply kind level} [list VDD primary_power $volts VSS primary_ground 0.0] {
    set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $kind;\n    }"
    set count [regsub -all "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $group text]
    if {$count != 1} {
        error "views: $liberty has $count pin groups for $supply, expected one"
    }
    regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n${indent}voltage_map($supply, $level);" text
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle
puts "views: $liberty and $spef written at the $corner corner from $database ($parasitics)"
