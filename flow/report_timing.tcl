# Slow-corner timing of a stage's database, by clock and for the SRAM paths
# that the specification budgets: bank read, bank enables, bank inputs and the link
# loop. Run through ORFS's 'run' target with VCB_STAGE set (e.g. 3_place).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCB_STAGE).odb $::env(VCB_STAGE).sdc
if {[string match 3_* $::env(VCB_STAGE)]} {
    set parasitics "placement parasitics"
    estimate_parasitics -placement
} elseif {[string match 4_* $::env(VCB_STAGE)]} {
    set parasitics "placement parasitics"
    set_propagated_clock [all_clocks]
    source flow/clock_wires.tcl
    estimate_parasitics -placement
} else {
    set parasitics "parasitics extracted with the platform's rules"
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # The extraction reaches the timer only through a SPEF
    write_spef $::env(OBJECTS_DIR)/$::env(VCB_STAGE)_rcx.spef
    read_spef $::env(OBJECTS_DIR)/$::env(VCB_STAGE)_rcx.spef
}

set report $::env(REPORTS_DIR)/$::env(VCB_STAGE)_timing.rpt
set fields {slew cap fanout input_pins}

proc macro_pins {master pattern names} {
    set pins {}
    foreach cell [get_cells -filter "ref_name == $master"] {
        if {![string match $pattern [get_full_name $cell]]} {
            continue
        }
        foreach name $names {
            set pins [concat $pins [get_pins -quiet [get_full_name $cell]/$name]]
        }
    }
    return $pins
}

# Setup slack of every endpoint of a path group, worst first
proc group_slack {group} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 100000 \
                      -endpoint_path_count 1 -corner slow] {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    list $worst $total $count
}

set data_macros RM_IHPSG13_1P_512x64_c2_bm_bist
set code_macros RM_IHPSG13_1P_512x16_c2_bm_bist
set queue_macros RM_IHPSG13_2P_256x16_c2_bm_bist

sta::redirect_file_begin $report
puts "Timing of $::env(VCB_STAGE), slow corner, $parasitics\n"

puts "Setup by clock (ns): worst slack, total negative slack, failing endpoints"
foreach clock {clk_core clk_cfg clk_ing clk_dl} {
    lassign [group_slack $clock] worst total count
    puts [format "  %-10s %8.3f %10.3f %6d" $clock $worst $total $count]
}
puts ""
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

puts "\n==== Worst setup paths of any group (crossings and port bounds included)"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields $fields -digits 3 -format end

puts "\n==== Constraint check"
check_setup -verbose

foreach clock {clk_core clk_cfg clk_ing clk_dl} {
    puts "\n==== Worst setup paths captured by $clock"
    report_checks -path_delay max -path_group $clock -corner slow -group_path_count 3 \
        -fields $fields -digits 3
}

puts "\n==== Bank read: SRAM output to read register"
report_checks -path_delay max -corner slow -group_path_count 2 -fields $fields -digits 3 \
    -through [concat [macro_pins $data_macros u_bank* {A_DOUT*}] [macro_pins $code_macros u_bank* {A_DOUT*}]]

puts "\n==== Bank enables: register to A_MEN, A_WEN, A_REN"
report_checks -path_delay max -corner slow -group_path_count 2 -fields $fields -digits 3 \
    -to [concat [macro_pins $data_macros u_bank* {A_MEN A_WEN A_REN}] [macro_pins $code_macros u_bank* {A_MEN A_WEN A_REN}]]

puts "\n==== Bank inputs: register to address, data and mask"
report_checks -path_delay max -corner slow -group_path_count 2 -fields $fields -digits 3 \
    -to [concat [macro_pins $data_macros u_bank* {A_ADDR* A_DIN* A_BM*}] [macro_pins $code_macros u_bank* {A_ADDR* A_DIN* A_BM*}]]

puts "\n==== Link RAM read: SRAM output to link read register"
report_checks -path_delay max -corner slow -group_path_count 2 -fields $fields -digits 3 \
    -through [macro_pins $queue_macros u_qm?u_link* {B_DOUT*}]

puts "\n==== Link loop: link read register to link RAM read address"
report_checks -path_delay max -corner slow -group_path_count 2 -fields $fields -digits 3 \
    -to [macro_pins $queue_macros u_qm?u_link* {B_ADDR* B_MEN B_REN}]

puts "\n==== Worst hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 3 -fields $fields -digits 3
sta::redirect_file_end

puts "Timing report: $report"
