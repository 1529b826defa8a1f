# logic added by the functional ECO, synthesized on its own
# The count's carry chain is placed in free sites around the register file, so it is synthesized for
# a shorter period than the core clock, to leave the layout's longer wires room.
create_clock -name clk -period 5.0 [get_ports {clk clk_read clk_write clk_tag0 clk_tag1}]

# nets of the metal revision, where the patch joins them
set_input_delay -clock clk 0.5 [get_ports {axi_rst_n axi_phase read_request write_request read_address* write_address* write_data* write_strobe* sending* word_index* record_words_due* strobe0 strobe1}]
set_output_delay -clock clk 1.5 [get_ports {read_term* push_term* read_timel write_timeh}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
