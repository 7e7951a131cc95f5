/* A library set written for the unit tests: a register and a buffer of
   the IHP SG13G2 cell names, with round figures and no clock-gating cell. */
library (ihp_no_gate) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  operating_conditions (typical) {
    process : 1;
    temperature : 25;
    voltage : 1.2;
  }
  default_operating_conditions : typical;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.1");
  }

  cell (sg13g2_buf_8) {
    area : 14.5;
    pin (A) {
      direction : input;
      capacitance : 0.008;
    }
    pin (X) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (load) { values ("0.08, 0.18"); }
        cell_fall (load) { values ("0.08, 0.18"); }
        rise_transition (load) { values ("0.02, 0.2"); }
        fall_transition (load) { values ("0.02, 0.2"); }
      }
    }
  }

  cell (sg13g2_dfrbpq_1) {
    area : 49.0;
    ff (IQ, IQN) {
      next_state : "D";
      clocked_on : "CLK";
      clear : "!RESET_B";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.003;
    }
    pin (D) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    pin (RESET_B) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load) { values ("0.25, 0.5"); }
        cell_fall (load) { values ("0.25, 0.5"); }
        rise_transition (load) { values ("0.05, 0.4"); }
        fall_transition (load) { values ("0.05, 0.4"); }
      }
      timing () {
        related_pin : "RESET_B";
        timing_type : clear;
        timing_sense : positive_unate;
        cell_fall (load) { values ("0.3, 0.5"); }
        fall_transition (load) { values ("0.05, 0.4"); }
      }
    }
  }
}
