library (valbonne_rng_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template (table_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 0.0186");
    index_2 ("0, 0.0186");
  }
  lu_table_template (table_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 0.0966");
    index_2 ("0.1994143, 0.2592");
  }
  lu_table_template (table_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 0.0966");
    index_2 ("0.1994143, 0.432");
  }
  lu_table_template (table_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 0.0966");
    index_2 ("0.1057341, 0.156");
  }
  lu_table_template (table_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 0.0966");
    index_2 ("0.0558203, 0.0936");
  }
  type (scan_out) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (valbonne_rng) {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0221;
    }
    pin ("dm_valid0") {
      direction : input;
      capacitance : 0.0051;
      rise_capacitance : 0.005058;
      fall_capacitance : 0.004729;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (table_1) {
          values ( \
          "1.24901, 1.23838", \
          "1.26046, 1.24983");
        }
        fall_constraint (table_1) {
          values ( \
          "1.32933, 1.31967", \
          "1.34078, 1.33111");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (table_1) {
          values ( \
          "-1.08453, -0.87277", \
          "-0.89488, -0.88313");
        }
        fall_constraint (table_1) {
          values ( \
          "-0.94443, -0.93375", \
          "-0.95479, -0.94411");
        }
      }
    }
    pin ("res_ready") {
      direction : input;
      capacitance : 0.0048;
      rise_capacitance : 0.004775;
      fall_capacitance : 0.004445;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (table_1) {
          values ( \
          "1.37526, 1.3646", \
          "1.38671, 1.37605");
        }
        fall_constraint (table_1) {
          values ( \
          "1.40595, 1.39629", \
          "1.4174, 1.40774");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (table_1) {
          values ( \
          "0.14228, 0.15407", \
          "0.13192, 0.14371");
        }
        fall_constraint (table_1) {
          values ( \
          "-0.1989, -0.18821", \
          "-0.20926, -0.19856");
        }
      }
    }
    pin ("res_valid") {
      direction : output;
      capacitance : 0.1994;
      rise_capacitance : 0.199414;
      fall_capacitance : 0.198821;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (table_2) {
          values ( \
          "2.92008, 2.99548", \
          "2.97643, 3.05184");
        }
        cell_fall (table_3) {
          values ( \
          "2.86912, 3.10888", \
          "2.92547, 3.16523");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (table_2) {
          values ( \
          "2.92019, 2.99559", \
          "2.97654, 3.05195");
        }
        cell_fall (table_3) {
          values ( \
          "2.87192, 3.11168", \
          "2.92827, 3.16803");
        }
      }
    }
    bus ("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin ("scan_out[1]") {
        direction : output;
        capacitance : 0.0558;
        rise_capacitance : 0.055820;
        fall_capacitance : 0.055606;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise (table_5) {
            values ( \
            "2.78505, 2.8368", \
            "2.8414, 2.89315");
          }
          cell_fall (table_5) {
            values ( \
            "2.77037, 2.81601", \
            "2.82672, 2.87236");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (table_5) {
            values ( \
            "2.78758, 2.83933", \
            "2.84393, 2.89569");
          }
          cell_fall (table_5) {
            values ( \
            "2.77229, 2.81793", \
            "2.82864, 2.87428");
          }
        }
      }
      pin ("scan_out[0]") {
        direction : output;
        capacitance : 0.1057;
        rise_capacitance : 0.105734;
        fall_capacitance : 0.105319;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise (table_4) {
            values ( \
            "2.79374, 2.86227", \
            "2.85009, 2.91863");
          }
          cell_fall (table_4) {
            values ( \
            "2.76304, 2.82195", \
            "2.81939, 2.8783");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (table_4) {
            values ( \
            "2.79567, 2.8642", \
            "2.85202, 2.92055");
          }
          cell_fall (table_4) {
            values ( \
            "2.76566, 2.82457", \
            "2.82201, 2.88092");
          }
        }
      }
    }
  }
}
