set level $env(IR_LEVEL)
set out_dir $env(IR_OUT)

proc fail {reason} {
    puts "ir_shift: $::level FAIL, $reason"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# INPUTS
foreach path [list $env(IR_DB) $env(IR_SDC) $env(IR_LIMITS) {*}$env(IR_LIBS)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $out_dir

# The level's drop limit and the macros' power are the locked sign-off limits, the first scaled only by
# the bad-input target.
set limits [read_text $env(IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits -> limit_pct]} {
    fail "no ir_drop_pct in $env(IR_LIMITS)"
}
set limit_scale [expr {[info exists env(IR_LIMIT_SCALE)] ? $env(IR_LIMIT_SCALE) : 1.0}]
set limit_pct [expr {$limit_pct * $limit_scale}]
set macro_watts [dict create]
if {[regexp -line {^macro_mw\s*=\s*\{(.*)\}\s*$} $limits -> entries]} {
    foreach entry [split $entries ,] {
        if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
            fail "unparsed macro_mw entry '$entry' in $env(IR_LIMITS)"
        }
        dict set macro_watts $master [expr {$milliwatts * 1e-3}]
    }
}

# The tile's own run gives its shift power, which each tile instance draws at the block, and its drops.
set tile_figures [dict create]
if {[info exists env(IR_TILE)]} {
    foreach line [split [read_text $env(IR_TILE)] \n] {
        if {[regexp {^(power|VDD|VSS) ([0-9.eE+-]+)$} $line -> key value] && [string is double -strict $value]} {
            dict set tile_figures $key $value
        }
    }
    foreach key {power VDD VSS} {
        if {![dict exists $tile_figures $key]} {
            fail "no $key figure in $env(IR_TILE)"
        }
    }
    dict set macro_watts ring_tile [dict get $tile_figures power]
}

# DESIGN
read_db $env(IR_DB)
foreach lib $env(IR_LIBS) {
    read_liberty $lib
}
read_sdc $env(IR_SDC)
source $env(IR_PLATFORM)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
set spef [file join $out_dir $level.spef]
if {[catch {extract_parasitics -ext_model_file $env(IR_PLATFORM)/rcx_patterns.rules} message]} {
    fail "extraction stopped: $message"
}
write_spef $spef
read_spef $spef

# SHIFT ACTIVITY
# Worst-case pattern: alternating ones and zeros in every chain, so each register output, each macro
# output and each input toggles once in every 10 ns shift cycle. The clocks run at the shift mode's periods, and the
# combinational logic takes the activity that propagates from the registers and inputs. The timer gives
# a port under case analysis the input activity all the same, so scan_en and test_mode are held at 1
# here.
set_power_activity -input -activity 1 -clock ring_clk
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 1
set registers [all_registers -output_pins]
set_power_activity -pins $registers -activity 1 -clock ring_clk
puts "ir_shift: $level [llength $registers] register and macro outputs toggling in every shift cycle"

# POWER
report_power -digits 3
with_output_to_variable text { report_power -digits 4 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $text -> computed_watts]} {
    fail "no total in report_power"
}
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $text -> computed_macro_watts]} {
    fail "no macro group in report_power"
}

# SUPPLY
# The corner's supply is that of its Liberty files.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} [read_text [lindex $env(IR_LIBS) 0]] -> supply]} {
    fail "no nom_voltage in [lindex $env(IR_LIBS) 0]"
}
set voltage [dict create VDD $supply VSS 0.0]

# MACRO POWER
# Macros draw the power given above in place of their Liberty power.
set macro_total 0.0
set macro_count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_watts $master]} {
        fail "no power given for macro [$inst getName] ($master)"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
    dict incr macro_count $master
}
set own_watts [expr {$computed_watts - $computed_macro_watts}]
set shift_watts [expr {$own_watts + $macro_total}]
set macro_text [lmap {master count} $macro_count {
    format "%d %s at %.3f mW" $count $master [expr {[dict get $macro_watts $master] * 1e3}]
}]
puts [format "ir_shift: %s shift power %.3f mW at %.2f V, own cells %.3f mW%s" $level [expr {$shift_watts * 1e3}] \
    $supply [expr {$own_watts * 1e3}] [join [lmap text $macro_text { string cat ", " $text }] ""]]
set figures [list "power [format %.6e $shift_watts]"]

# SOURCES
# A block fed at its bumps gets their feed points from the sources file. Without one the net is fed
# over its block pins, which for the tile are its M6 straps. Each feed point takes the grid nodes within
# a square as wide as an M9 strap.
set source_size 2.0
set source_files [dict create]
if {[info exists env(IR_SOURCES)]} {
    set points [dict create VDD {} VSS {}]
    set net ""
    foreach line [split [read_text $env(IR_SOURCES)] \n] {
        if {[regexp {^sources\.(\w+) = \[$} $line -> net]} continue
        if {[regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
            if {![dict exists $points $net]} {
                fail "feed point outside a VDD or VSS list in $env(IR_SOURCES): $line"
            }
            if {$layer ne "M9"} {
                fail "feed point of $net on $layer, where the grid's top layer is M9"
            }
            dict lappend points $net [list $x $y]
        } elseif {[string first {["} $line] >= 0} {
            fail "unparsed feed point in $env(IR_SOURCES): $line"
        }
    }
    foreach net {VDD VSS} {
        if {[llength [dict get $points $net]] == 0} {
            fail "no feed points of $net in $env(IR_SOURCES)"
        }
        set path [file join $out_dir $level.$net.vsrc]
        set file [open $path w]
        foreach point [dict get $points $net] {
            puts $file "[join $point {, }], $source_size, [dict get $voltage $net]"
        }
        close $file
        dict set source_files $net $path
        puts "ir_shift: $level [llength [dict get $points $net]] feed points on $net"
    }
}

# STATIC DROP
set passed 1
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [dict get $voltage $net]
    set options [list -net $net -voltage_file [file join $out_dir $level.$net.voltage.csv] \
        -error_file [file join $out_dir $level.$net.grid.rpt]]
    if {[dict exists $source_files $net]} {
        lappend options -vsrc [dict get $source_files $net]
    }
    if {[catch {analyze_power_grid {*}$options} message]} {
        fail "grid analysis of $net stopped: $message"
    }

    # The drop is read from the solver's voltage at every instance pin on the net.
    set worst {}
    set pins 0
    foreach line [lrange [split [read_text [file join $out_dir $level.$net.voltage.csv]] \n] 1 end] {
        if {$line eq ""} continue
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} {
            fail "unparsed line in the $net voltages: $line"
        }
        set drop [expr {abs($volts - [dict get $voltage $net])}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
        incr pins
    }
    if {$pins == 0} {
        fail "no pin voltages of $net"
    }
    lassign $worst drop instance x y
    set drop_pct [expr {100 * $drop / $supply}]
    set net_passed [expr {$drop_pct <= $limit_pct}]
    set passed [expr {$passed && $net_passed}]
    puts [format "ir_shift: %s %s drop %.3f mV, %.3f%% of %.2f V (at most %.3f%%) at %s (%s, %s), %d pins %s" \
        $level $net [expr {$drop * 1e3}] $drop_pct $supply $limit_pct $instance $x $y $pins \
        [expr {$net_passed ? "PASS" : "FAIL"}]]
    lappend figures [format "%s %.4f" $net $drop_pct]
    if {[dict exists $tile_figures $net]} {
        puts [format "ir_shift: %s and ring_tile %s drops together %.3f%%" $level $net \
            [expr {$drop_pct + [dict get $tile_figures $net]}]]
    }
}

set file [open [file join $out_dir $level.figures] w]
puts $file [join $figures \n]
close $file
exit [expr {$passed ? 0 : 1}]
