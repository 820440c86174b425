# csr_slice layout setup

source $::env(COMMON_DIR)/hooks.tcl
source $::env(COMMON_DIR)/stage.tcl
source $::env(FLOW_DIR)/settings.tcl
file mkdir [file join $::env(BUILD_DIR) reports]

# Libraries at the slow and fast corners
define_corners ss ff
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner ff $lib
}

# Constraints and wire values
# The layout closes shift together with the functional mode, so the test
# controls are freed here, and the scan flops' checks on SI are timed for hold.
# Sign-off holds both controls constant in every mode, so their own paths are
# cut here rather than buffered for a timing that no mode has.
proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports {scan_en test_mode}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
