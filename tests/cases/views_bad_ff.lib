library (sme_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  lu_table_template(clock_1) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  type ("dbus") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("sme") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_1) {
          values("95,99");
        }
        cell_fall(clock_1) {
          values("95,99");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_1) {
          values("115,119");
        }
        cell_fall(clock_1) {
          values("115,119");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("300,306", "294,300");
        }
        fall_constraint(constraint_2x2) {
          values("300,306", "294,300");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("-10,-14", "-7,-10");
        }
        fall_constraint(constraint_2x2) {
          values("-10,-14", "-7,-10");
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("200,206", "203,209");
        }
        cell_fall(delay_2x2) {
          values("200,206", "203,209");
        }
      }
      /* late clock-to-output of the slow corner, as from a session that held both */
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("300,310", "305,315");
        }
        cell_fall(delay_2x2) {
          values("300,310", "305,315");
        }
      }
    }
    bus("dbus") {
      bus_type : dbus;
      direction : input;
      pin("dbus[1]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("60,66", "54,60");
          }
          fall_constraint(constraint_2x2) {
            values("60,66", "54,60");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("-20,-24", "-16,-20");
          }
          fall_constraint(constraint_2x2) {
            values("-20,-24", "-16,-20");
          }
        }
      }
      pin("dbus[0]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("60,66", "54,60");
          }
          fall_constraint(constraint_2x2) {
            values("60,66", "54,60");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("-20,-24", "-16,-20");
          }
          fall_constraint(constraint_2x2) {
            values("-20,-24", "-16,-20");
          }
        }
      }
    }
  }
}
