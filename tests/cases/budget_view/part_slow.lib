/* A partition's slow timing view cut down to a clock, two inputs and an
   output, in the form that write_timing_model gives; test input for
   flow/test_budget_view.py. */
library (part_slow) {
  cell ("part") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("180.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("220.00000");
        }
      }
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 2.88;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-300.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-150.00000");
        }
        fall_constraint(scalar) {
          values("150.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 5.76;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("-150.00000,900.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("10.00000,20.00000");
        }
      }
    }
  }
}
