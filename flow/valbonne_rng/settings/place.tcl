set ::place(density) 0.62
set ::place(timing_driven) 1
set ::place(port_buffer) sg13g2_buf_4
set ::place(port_buffer_prefix) port_buffer_
set ::place(slew_margin) 10
set ::place(cap_margin) 10
set ::place(worst_paths) 40
set ::place(setup_target) -0.43
set ::place(unit_slack) 1.0
set ::place(units) {
  u_ch0.u_fold u_ch0.u_nco u_ch0.u_tracker u_ch0.u_loop u_ch0
  u_ch1.u_fold u_ch1.u_nco u_ch1.u_tracker u_ch1.u_loop u_ch1
  u_search.u_butterfly u_search.u_twiddle u_search
  u_axi u_regs u_results u_clocks
}
