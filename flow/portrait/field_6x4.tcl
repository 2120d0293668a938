# ==============================================================================
# field_6x4.tcl
# Portrait trial with the base's SRAM field of six columns of four
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set sram_rows             4
set sram_columns          6
set sram_orientations     {MY R0 MY R0 MY R0}
set channel_after_column  {1 0 1 0 1 0}
