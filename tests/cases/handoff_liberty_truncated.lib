/* ----------------------------------------------------------------------------
   handoff_liberty_truncated.lib : slice timing view cut off mid-cell
   ---------------------------------------------------------------------------- */
library (gab_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("gab_slice") {
    pin("clk") {
      direction : input;
      capacitance : 1.2;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 1.5414;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
