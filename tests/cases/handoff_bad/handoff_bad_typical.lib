library (handoff_bad_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  cell (handoff_bad) {
    area : 116.64;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (a) {
      direction : input;
      capacitance : 0.6;
    }
    pin (b) {
      direction : input;
      capacitance : 0.6;
    }
    pin (z) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("40.0"); }
        cell_fall (scalar) { values ("40.0"); }
        rise_transition (scalar) { values ("10.0"); }
        fall_transition (scalar) { values ("10.0"); }
      }
    }
  }
}
