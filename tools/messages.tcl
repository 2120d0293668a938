# ==============================================================================
# messages.tcl
# Patterns of the layout tool's own messages
# ==============================================================================

# Timer
set ::message(unmatched)      {not found}
set ::message(setup_count)    {^Warning: There (?:are|is) (\d+) (.*)\.$}
set ::message(setup_warning)  {^Warning}

# Detailed router and antenna check
set ::message(drc_count)      {(?i)number of violations\s*[=:]\s*(\d+)}
set ::message(antenna_count)  {Found (\d+) net violations}

# Global router
set ::message(free_tracks)    {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity.*; all have free tracks}
set ::message(route_summary)  {^(Layer|M[0-9]|Total|GRT-0096|\[INFO GRT-(9010|9011|0018|9038)\])}
set ::message(route_total)    {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)}
