# the tester drives every clock pin at 100 MHz
set clk_period 10000
set dfi_clk_period 10000
set pclk_period 10000
set test_level 1

# the flow reads a copy of this file from its results folder, so the project's
# constraints folder, seen from the project's root, is the second place to look
set common ""
foreach folder [list [file dirname [info script]] constraints] {
    if {$common eq "" && [file exists [file join $folder common.sdc]]} {
        set common [file join $folder common.sdc]
    }
}
if {$common eq ""} {
    error "common.sdc was found neither beside [info script] nor in constraints/"
}
source $common

# resets
# the tester holds every reset pin inactive while it shifts, so the test-mode
# bypass of each reset synchronizer carries no transition in this mode
set_case_analysis 1 [get_ports {rst_n dfi_rst_n presetn}]
