# Timing of a finish on its extracted wires

# The extraction must reach the timer. Without that, the reports rest on the estimates, whose
# forecast of extraction is tuned by state that only the layout tool's own database carries. A
# layout read from DEF loses it and reads about 32 ps lower at SS than the same layout read from
# that database, where both read the same slack on extracted wires.
proc report_finish_timing {stage label} {
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
    report_corners $label
    write_timing_reports $stage
}
