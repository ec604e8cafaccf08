/* Hand-off read-back case: the timing model of handoff_block.lef */
library (handoff_block) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1;
  nom_voltage : 1.8;
  nom_temperature : 25;

  cell (handoff_block) {
    area : 200;
    pin (clk_bx) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (data_in) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk_bx";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.2"); }
        fall_constraint (scalar) { values ("0.2"); }
      }
      timing () {
        related_pin : "clk_bx";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.05"); }
        fall_constraint (scalar) { values ("0.05"); }
      }
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk_bx";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.4"); }
        cell_fall (scalar) { values ("0.4"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
