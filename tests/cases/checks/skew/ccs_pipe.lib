/* Port skew case, pipe timing view */
library (ccs_pipe_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;

  cell (ccs_pipe) {
    area : 116.64;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (d) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        cell_fall (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
