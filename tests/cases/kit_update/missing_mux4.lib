/* Three of the four cells of the kit update, without sg13g2_mux4_1 */
library (kit_update_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (sg13g2_buf_1) {
    area : 7.2576;
    pin (A) {
      direction : input;
      capacitance : 0.0015;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell ("sg13g2_dlygate4sd1_1") {
    area : 14.5152;
    dont_use : false;
    pin (A) {
      direction : input;
      capacitance : 0.0014;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (sg13g2_dlygate4sd2_1) {
    area : 14.5152;
    pin (A) {
      direction : input;
      capacitance : 0.0014;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
}
