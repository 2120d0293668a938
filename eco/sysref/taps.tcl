# ==============================================================================
# taps.tcl
# Nets and pins of release 1.4 that the patch joins
# ==============================================================================

# The names are those of the release 1.4 netlist, which the fix checks by the
# placement digest before it starts. Equivalence with the patched RTL proves
# each one. A register is named by its RTL name, and the fix takes the net on
# its pin.

# ==============================================================================
# Patch inputs
# ==============================================================================

# Patch port, then either {net NAME} or {pin REGISTER PIN}
set patch_taps {
  restart_n            {pin u_frame_timer.restart_q[1] QN}
  datapath_rst_n       {net net8478}
  apply_next           {pin u_frame_timer.apply_q D}
  engine_rst_n         {net net7734}
  store                {net _038426_}
  command[0]           {net _038728_}
  command[1]           {net _038753_}
  in_check             {net _038408_}
  not_fetch            {net _038417_}
  region_zero          {net _034964_}
  cursor_n[0]          {pin u_config.cursor_q[0] QN}
  cursor_n[1]          {pin u_config.cursor_q[1] QN}
  cursor_n[2]          {pin u_config.cursor_q[2] QN}
  op_read_n            {pin u_config.op_q[0] QN}
  last_n[0]            {pin u_config.last_q[0] QN}
  last_n[1]            {pin u_config.last_q[1] QN}
  last_n[2]            {pin u_config.last_q[2] QN}
  last_n[3]            {pin u_config.last_q[3] QN}
  last_n[4]            {pin u_config.last_q[4] QN}
  last_16_10_zero      {net _036614_}
  last_10_7_zero       {net _023886_}
  last_7_5_zero        {net _023889_}
  address_15_8_nonzero {net _024446_}
  address_7_1_zero     {net _036449_}
  status_next[0]       {pin u_config.status_q[0] D}
  status_next[1]       {pin u_config.status_q[1] D}
  status_next_n0       {net _055948_}
  state_next[1]        {pin u_config.state_q[1] D}
  state_next[2]        {pin u_config.state_q[2] D}
  read_next[0]         {pin u_config.read_word_q[0] D}
  read_next[1]         {pin u_config.read_word_q[1] D}
  read_next[2]         {pin u_config.read_word_q[2] D}
  length_select_n      {net _035975_}
}

# What each net above holds
#   net8478    datapath reset released (rst_n synchronized, or test_mode)
#   net7734    configuration reset released
#   _038426_   a payload word stored (store)
#   _038728_   command word bit 0, at the command FIFO's read side
#   _038753_   command word bit 1
#   _038408_   packet engine in CHECK
#   _038417_   configuration reset released and packet engine not in FETCH
#   _034964_   cursor in region 0 (bits 9:8 zero)
#   _036614_   last address bits 16:10 zero
#   _023886_   last address bits 10:7 zero
#   _023889_   last address bits 7:5 zero
#   _024446_   first address bits 15:8 not all zero
#   _036449_   first address bits 7:1 zero
#   _035975_   FRAME_LEN not selected for a read (region 0, cursor bit 2)
#   _055948_   status_q[0] next state inverted, ahead of its inverter

# ==============================================================================
# Patch registers
# ==============================================================================

# RTL register, patch input from its QN and patch output to its D
set patch_registers {
  u_config.shadow_sysref_mode_q[0] shadow_mode_n[0] shadow_mode_next[0]
  u_config.shadow_sysref_mode_q[1] shadow_mode_n[1] shadow_mode_next[1]
  u_config.sysref_mode_written_q   mode_written_n   mode_written_next
  u_frame_timer.mode_q[0]          mode_n[0]        mode_next[0]
  u_frame_timer.mode_q[1]          mode_n[1]        mode_next[1]
  u_frame_timer.armed_q            armed_n          armed_next
}

# ==============================================================================
# Patch outputs
# ==============================================================================

# Patch port, then the pins that move onto it: {loads NET} for every load of
# a net but scan inputs, or {pin REGISTER PIN}, or {inst INSTANCE PIN ...}
set patch_cuts {
  restart_taken_n       {loads pin u_frame_timer.restart_q[1] QN}
  status_fixed[0]       {pin u_config.status_q[0] D}
  status_fixed[1]       {pin u_config.status_q[1] D}
  state_fixed[1]        {pin u_config.state_q[1] D}
  state_fixed[2]        {pin u_config.state_q[2] D}
  read_fixed[0]         {pin u_config.read_word_q[0] D}
  read_fixed[1]         {pin u_config.read_word_q[1] D}
  read_fixed[2]         {pin u_config.read_word_q[2] D}
  length_select_fixed_n {loads net _035975_}
  cursor_2_fixed        {inst _098272_ A2 _098274_ A2}
}

# _098272_ and _098274_ select FRAME_LEN bits 10 and 11 for a read by cursor
# bit 2 alone, apart from the other bits' select _035975_.
