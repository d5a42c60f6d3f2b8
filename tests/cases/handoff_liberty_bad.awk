# ============================================================================
# handoff_liberty_bad.awk -- SS model with one late clock-to-output entry
# ============================================================================

# The first entry of nt_wr_valid's first clock-to-output table raised by 10 ps
/^ *pin\("nt_wr_valid"\)/ { in_pin = 1 }
in_pin && /cell_rise\(/ { in_table = 1 }
in_pin && in_table && /values\("/ && !done {
    match($0, /values\("-?[0-9.]+/)
    first = substr($0, RSTART + 8, RLENGTH - 8)
    $0 = substr($0, 1, RSTART + 7) sprintf("%.2f", first + 10) substr($0, RSTART + RLENGTH)
    done = 1
}
{ print }
