/* A driving cell's delay tables in the kit's form; test input for
   flow/test_budget_view.py. */
library (driver) {
  cell (DRV) {
    pin (Y) {
      timing () {
        cell_rise (delay_template_7x7_x1) {
          index_1 ("5, 10");
          index_2 ("2.88, 5.76");
          values ( \
            "30.0, 40.0", \
            "35.0, 45.0" \
          );
        }
        cell_fall (delay_template_7x7_x1) {
          index_1 ("5, 10");
          index_2 ("2.88, 5.76");
          values ( \
            "32.0, 38.0", \
            "36.0, 44.0" \
          );
        }
      }
    }
  }
}
