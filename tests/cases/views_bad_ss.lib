library (sme_ss) {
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
          values("150,156");
        }
        cell_fall(clock_1) {
          values("150,156");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_1) {
          values("180,186");
        }
        cell_fall(clock_1) {
          values("180,186");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 1.0;
      /* setup too long for the 470 ps budget */
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("450,460", "440,450");
        }
        fall_constraint(constraint_2x2) {
          values("450,460", "440,450");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("-20,-25", "-15,-20");
        }
        fall_constraint(constraint_2x2) {
          values("-20,-25", "-15,-20");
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
          values("230,240", "235,245");
        }
        cell_fall(delay_2x2) {
          values("230,240", "235,245");
        }
      }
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
            values("100,110", "90,100");
          }
          fall_constraint(constraint_2x2) {
            values("100,110", "90,100");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("-30,-35", "-25,-30");
          }
          fall_constraint(constraint_2x2) {
            values("-30,-35", "-25,-30");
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
            values("100,110", "90,100");
          }
          fall_constraint(constraint_2x2) {
            values("100,110", "90,100");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("-30,-35", "-25,-30");
          }
          fall_constraint(constraint_2x2) {
            values("-30,-35", "-25,-30");
          }
        }
      }
    }
  }
}
