/* small stand-in for svh_top in shift */
library (svh_top_shift_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  nom_voltage : 0.63;
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 100");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("1, 10");
  }
  type ("cmd_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("out_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ring_in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ring_out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("svh_top") {
    area : 200;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      capacitance : 1.5;
      clock : true;
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
          rise_constraint(constraint) {
            values("170, 165", \
            "180, 175");
          }
          fall_constraint(constraint) {
            values("170, 165", \
            "180, 175");
          }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
          rise_constraint(constraint) {
            values("5, 10", \
            "-5, 0");
          }
          fall_constraint(constraint) {
            values("5, 10", \
            "-5, 0");
          }
      }
    }
    pin("ring_clk") {
      direction : input;
      capacitance : 1.5;
      clock : true;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
          rise_constraint(constraint) {
            values("80, 75", \
            "90, 85");
          }
          fall_constraint(constraint) {
            values("80, 75", \
            "90, 85");
          }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
          rise_constraint(constraint) {
            values("5, 10", \
            "-5, 0");
          }
          fall_constraint(constraint) {
            values("5, 10", \
            "-5, 0");
          }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.5;
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 1.5;
    }
    pin("cmd_tvalid") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
          rise_constraint(constraint) {
            values("170, 165", \
            "180, 175");
          }
          fall_constraint(constraint) {
            values("170, 165", \
            "180, 175");
          }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
          rise_constraint(constraint) {
            values("5, 10", \
            "-5, 0");
          }
          fall_constraint(constraint) {
            values("5, 10", \
            "-5, 0");
          }
      }
    }
    bus("cmd_tdata") {
      bus_type : cmd_tdata;
      direction : input;
      pin("cmd_tdata[0]") {
        direction : input;
        capacitance : 1.5;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
            rise_constraint(constraint) {
              values("170, 165", \
            "180, 175");
            }
            fall_constraint(constraint) {
              values("170, 165", \
            "180, 175");
            }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
            rise_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
            fall_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
        }
      }
      pin("cmd_tdata[1]") {
        direction : input;
        capacitance : 1.5;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
            rise_constraint(constraint) {
              values("170, 165", \
            "180, 175");
            }
            fall_constraint(constraint) {
              values("170, 165", \
            "180, 175");
            }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
            rise_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
            fall_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
        }
      }
    }
    pin("cmd_tready") {
      direction : output;
      capacitance : 1.5;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
          cell_rise(delay) {
            values("380, 410", \
            "400, 430");
          }
          cell_fall(delay) {
            values("380, 410", \
            "400, 430");
          }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
          cell_rise(delay) {
            values("400, 430", \
            "420, 450");
          }
          cell_fall(delay) {
            values("400, 430", \
            "420, 450");
          }
      }
    }
    pin("out_tvalid") {
      direction : output;
      capacitance : 1.5;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
          cell_rise(delay) {
            values("380, 410", \
            "400, 430");
          }
          cell_fall(delay) {
            values("380, 410", \
            "400, 430");
          }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
          cell_rise(delay) {
            values("400, 430", \
            "420, 450");
          }
          cell_fall(delay) {
            values("400, 430", \
            "420, 450");
          }
      }
    }
    bus("out_tdata") {
      bus_type : out_tdata;
      direction : output;
      pin("out_tdata[0]") {
        direction : output;
        capacitance : 1.5;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
            cell_rise(delay) {
              values("380, 410", \
            "400, 430");
            }
            cell_fall(delay) {
              values("380, 410", \
            "400, 430");
            }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
            cell_rise(delay) {
              values("400, 430", \
            "420, 450");
            }
            cell_fall(delay) {
              values("400, 430", \
            "420, 450");
            }
        }
      }
      pin("out_tdata[1]") {
        direction : output;
        capacitance : 1.5;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
            cell_rise(delay) {
              values("380, 410", \
            "400, 430");
            }
            cell_fall(delay) {
              values("380, 410", \
            "400, 430");
            }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
            cell_rise(delay) {
              values("400, 430", \
            "420, 450");
            }
            cell_fall(delay) {
              values("400, 430", \
            "420, 450");
            }
        }
      }
    }
    bus("ring_in_data") {
      bus_type : ring_in_data;
      direction : input;
      pin("ring_in_data[0]") {
        direction : input;
        capacitance : 1.5;
        timing() {
          related_pin : "ring_clk";
          timing_type : hold_rising;
            rise_constraint(constraint) {
              values("80, 75", \
            "90, 85");
            }
            fall_constraint(constraint) {
              values("80, 75", \
            "90, 85");
            }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : setup_rising;
            rise_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
            fall_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
        }
      }
      pin("ring_in_data[1]") {
        direction : input;
        capacitance : 1.5;
        timing() {
          related_pin : "ring_clk";
          timing_type : hold_rising;
            rise_constraint(constraint) {
              values("80, 75", \
            "90, 85");
            }
            fall_constraint(constraint) {
              values("80, 75", \
            "90, 85");
            }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : setup_rising;
            rise_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
            fall_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
        }
      }
    }
    bus("ring_out_data") {
      bus_type : ring_out_data;
      direction : output;
      pin("ring_out_data[0]") {
        direction : output;
        capacitance : 1.5;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
            cell_rise(delay) {
              values("180, 210", \
            "200, 230");
            }
            cell_fall(delay) {
              values("180, 210", \
            "200, 230");
            }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
            cell_rise(delay) {
              values("200, 230", \
            "220, 250");
            }
            cell_fall(delay) {
              values("200, 230", \
            "220, 250");
            }
        }
      }
      pin("ring_out_data[1]") {
        direction : output;
        capacitance : 1.5;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
            cell_rise(delay) {
              values("180, 210", \
            "200, 230");
            }
            cell_fall(delay) {
              values("180, 210", \
            "200, 230");
            }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
            cell_rise(delay) {
              values("200, 230", \
            "220, 250");
            }
            cell_fall(delay) {
              values("200, 230", \
            "220, 250");
            }
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
        direction : input;
        capacitance : 1.5;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
            rise_constraint(constraint) {
              values("170, 165", \
            "180, 175");
            }
            fall_constraint(constraint) {
              values("170, 165", \
            "180, 175");
            }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
            rise_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
            fall_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
        }
      }
      pin("scan_in[1]") {
        direction : input;
        capacitance : 1.5;
        timing() {
          related_pin : "ring_clk";
          timing_type : hold_rising;
            rise_constraint(constraint) {
              values("80, 75", \
            "90, 85");
            }
            fall_constraint(constraint) {
              values("80, 75", \
            "90, 85");
            }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : setup_rising;
            rise_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
            fall_constraint(constraint) {
              values("5, 10", \
            "-5, 0");
            }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        direction : output;
        capacitance : 1.5;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
            cell_rise(delay) {
              values("380, 410", \
            "400, 430");
            }
            cell_fall(delay) {
              values("380, 410", \
            "400, 430");
            }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
            cell_rise(delay) {
              values("400, 430", \
            "420, 450");
            }
            cell_fall(delay) {
              values("400, 430", \
            "420, 450");
            }
        }
      }
      pin("scan_out[1]") {
        direction : output;
        capacitance : 1.5;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
            cell_rise(delay) {
              values("180, 210", \
            "200, 230");
            }
            cell_fall(delay) {
              values("180, 210", \
            "200, 230");
            }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
            cell_rise(delay) {
              values("200, 230", \
            "220, 250");
            }
            cell_fall(delay) {
              values("200, 230", \
            "220, 250");
            }
        }
      }
    }
  }
}
