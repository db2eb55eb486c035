# One ECO round on the routed design, over every signal net. Any pin within
# 3% of a Liberty capacitance or slew limit at the slow corner, on extracted
# parasitics, or over it, is mended with a buffer:
#   - an SRAM input pin near its slew limit gets a buffer of its own beside
#     it (the SRAMs' 0.595 ns limit binds on the wire, not on the driver);
#   - any other pin near its limit, a driver's output or a standard cell's
#     input, has a driver too weak for its net: the driver hands all its
#     loads to a buffer beside it. A weak driver cannot be mended at a load,
#     since the buffer's input would stay on the same slow net.
# Where one net needs both, the driver's buffer comes first and the next
# round judges the loads again. Hold is judged too, at the fast corner in
# each mode with sign-off's constraints (flow/eco_hold.tcl, a session a mode,
# since with several corners loaded clock latencies mix): an endpoint under
# 10 ps of hold slack gets a delay cell beside it, if its setup slack at slow
# in both modes leaves room for the cell; if not, the round stops. These
# sessions read hold 4 to 5 ps away from sign-off (run eco2-4), so the
# threshold is twice that. Clock nets are left to the clock tree and stop
# the round. Only the new cells are placed, only the touched nets are
# routed again, and the result is the eco variant's 6_1_fill. A round with
# nothing to change copies its input. The edits follow flow/eco.tcl, which
# release 1.0's ECO rounds run over SRAM nets alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sg13g2_buf_4
set margin 0.03

proc db_net_of {pin} {
    [sta::sta_to_db_pin [get_pins $pin]] getNet
}

proc is_sram_pin {pin} {
    string match RM_IHPSG13_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# The driving instance pin of a net; a net driven by a port or by more than
# one pin stops the round
proc driver_of {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]] > 0 || [llength $drivers] != 1} {
        error "ECO: net [get_full_name $net] has no single instance driver"
    }
    get_full_name [lindex $drivers 0]
}

# Each net is asked on its own: report_check_types -violators left out a
# pin 0.7 fF over its limit that the same command reports for its net. The
# report of a net names only its worst pin of each check, so the other SRAM
# inputs of a net whose worst pin is one are compared with the same limit.
puts "ECO: pins within [expr {int($margin * 100)}]% of a Liberty limit at slow or over it, on every net"
set drive {}
set loads {}
set nets 0
foreach net [get_nets *] {
    incr nets
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -verbose -digits 5
    set text [sta::redirect_string_end]
    set pin ""
    set limit ""
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+) } $line -> pin]} {
            set limit ""
        } elseif {[regexp {^max (?:capacitance|slew)\s+(-?[0-9.]+)$} $line -> limit]} {
        } elseif {[regexp {^(capacitance|slew)\s+(-?[0-9.]+)$} $line -> kind value]} {
            if {$pin eq "" || $limit eq ""} {
                error "ECO: unparsed report_check_types on [get_full_name $net]"
            }
            if {$value <= $limit * (1.0 - $margin)} {
                continue
            }
            set dbnet [db_net_of $pin]
            if {[$dbnet getSigType] ne "SIGNAL"} {
                error "ECO: pin $pin of [$dbnet getSigType] net [$dbnet getName] is near its $kind limit"
            }
            puts [format "  %-12s %-44s %8.4f (limit %.4f)" $kind $pin $value $limit]
            if {$kind eq "slew" && [get_property [get_pins $pin] direction] eq "input" && [is_sram_pin $pin]} {
                dict set loads $pin [$dbnet getName]
                foreach other [get_pins -of_objects $net -filter "direction == input"] {
                    set other_name [get_full_name $other]
                    if {$other_name ne $pin && [is_sram_pin $other_name] &&
                        [get_property $other slew_max] > $limit * (1.0 - $margin)} {
                        puts [format "  %-12s %-44s %8.4f (limit %.4f)" slew $other_name [get_property $other slew_max] $limit]
                        dict set loads $other_name [$dbnet getName]
                    }
                }
            } else {
                dict set drive [$dbnet getName] [driver_of $net]
            }
        } elseif {![regexp {^(|max (capacitance|slew)|-+|Slack\s+-?[0-9.]+ \((MET|VIOLATED)\))$} $line]} {
            error "ECO: unparsed line of report_check_types on [get_full_name $net]: $line"
        }
    }
}
if {$nets == 0} {
    error "ECO: no nets to check"
}
# A net whose driver gets a buffer keeps its loads this round
dict for {pin name} $loads {
    if {[dict exists $drive $name]} {
        dict unset loads $pin
    }
}
puts "ECO: $nets nets checked, [dict size $drive] drivers and [dict size $loads] SRAM loads to buffer"

# Hold, in sessions of their own: each writes "pin slack" lines and a last
# line "end N"; a session that fails, or a file without that line, stops
# the round
set hold_below 0.010
set hold_cell sg13g2_dlygate4sd1_1
set setup_room 1.0
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
proc timing_session {mode corner side output args} {
    global openroad threads
    file delete -force $output
    set log [file rootname $output].log
    exec env VCB_ODB=$::env(RESULTS_DIR)/eco_input.odb VCB_SDC=constraints/vcb_$mode.sdc \
        VCB_CORNER=$corner VCB_SPEF=$::env(RESULTS_DIR)/eco_$corner.spef VCB_SIDE=$side \
        VCB_OUTPUT=$output {*}$args \
        $openroad -no_init -threads $threads -exit flow/eco_hold.tcl >& $log
    set file [open $output]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {![regexp {^end ([0-9]+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
        error "ECO: $output has no closing line"
    }
    set found {}
    foreach line [lrange $lines 0 end-1] {
        if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> pin slack]} {
            error "ECO: unparsed line of $output: $line"
        }
        dict set found $pin $slack
    }
    return $found
}
set hold {}
foreach mode {func shift} {
    set found [timing_session $mode fast min $::env(RESULTS_DIR)/eco_hold_$mode.txt VCB_BELOW=$hold_below]
    dict for {pin slack} $found {
        if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
            dict set hold $pin $slack
        }
    }
}
if {[dict size $hold] > 0} {
    set file [open $::env(RESULTS_DIR)/eco_hold_pins.txt w]
    puts $file [join [dict keys $hold] "\n"]
    close $file
    foreach mode {func shift} {
        set setup [timing_session $mode slow max $::env(RESULTS_DIR)/eco_setup_$mode.txt \
                       VCB_PINS=$::env(RESULTS_DIR)/eco_hold_pins.txt]
        dict for {pin slack} $hold {
            if {![dict exists $setup $pin]} {
                error "ECO: no setup slack of $pin in $mode"
            }
            set room [dict get $setup $pin]
            puts [format "  hold         %-44s %8.4f (setup %.4f in %s)" $pin $slack $room $mode]
            if {$room < $setup_room} {
                error "ECO: hold at $pin needs a delay cell, but its setup slack in $mode is $room ns"
            }
        }
    }
}
puts "ECO: [dict size $hold] hold endpoints under $hold_below ns at fast to delay"
if {[dict size $drive] + [dict size $loads] + [dict size $hold] == 0} {
    puts "ECO: nothing to change"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Edits

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# insert_buffer appends a number to the names it is given, so the new cells
# are found by comparing with the cells from before
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

set touched {}
set count 0
dict for {name pin} $drive {
    lassign [pin_location $pin] x y
    set buffer eco_drive_$count
    puts "  buffer $buffer beside driver $pin of $name"
    insert_buffer -net [get_nets [[$block findNet $name] getName]] -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    lappend touched $name
    incr count
}
dict for {pin name} $loads {
    lassign [pin_location $pin] x y
    set buffer eco_slew_$count
    puts "  buffer $buffer beside load $pin of $name"
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    lappend touched $name
    incr count
}
dict for {pin slack} $hold {
    lassign [pin_location $pin] x y
    set buffer eco_hold_$count
    puts "  delay $buffer beside load $pin"
    set name [[db_net_of $pin] getName]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    lappend touched $name
    incr count
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
if {[llength $added] != $count} {
    error "ECO: $count buffers inserted but [llength $added] new cells found"
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
    }
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The old wires of every net whose pins changed or moved go
foreach inst $added {
    foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $added] buffers, [llength $touched] nets routed again"
global_route -end_incremental

# Routing, antennas, fill

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas]} {
    error "ECO: antenna violations remain after $rounds rounds of repair"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
