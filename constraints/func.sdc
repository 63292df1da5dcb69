set clk_period 1250
set dfi_clk_period 1250
set pclk_period 10000
set test_level 0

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
