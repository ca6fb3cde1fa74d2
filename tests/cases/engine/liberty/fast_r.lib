library (spec_fast_r) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.77;
  nom_temperature : 0;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 500");
    index_2 ("0, 100");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 500");
    index_2 ("5, 500");
  }
  cell (BUFx2_R) {
    area : 0.0729;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("10.5, 136.5", \
                  "10.5, 136.5");
        }
        rise_transition (delay_2x2) {
          values ("7, 259", \
                  "7, 259");
        }
        cell_fall (delay_2x2) {
          values ("10.5, 136.5", \
                  "10.5, 136.5");
        }
        fall_transition (delay_2x2) {
          values ("7, 259", \
                  "7, 259");
        }
      }
    }
  }
  cell (BUFx4_R) {
    area : 0.10206;
    pin (A) {
      direction : input;
      capacitance : 1.2;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("10.5, 73.5", \
                  "10.5, 73.5");
        }
        rise_transition (delay_2x2) {
          values ("7, 133", \
                  "7, 133");
        }
        cell_fall (delay_2x2) {
          values ("10.5, 73.5", \
                  "10.5, 73.5");
        }
        fall_transition (delay_2x2) {
          values ("7, 133", \
                  "7, 133");
        }
      }
    }
  }
  cell (AND2x2_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (B) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("14, 140", \
                  "14, 140");
        }
        rise_transition (delay_2x2) {
          values ("8.75, 260.75", \
                  "8.75, 260.75");
        }
        cell_fall (delay_2x2) {
          values ("14, 140", \
                  "14, 140");
        }
        fall_transition (delay_2x2) {
          values ("8.75, 260.75", \
                  "8.75, 260.75");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("14, 140", \
                  "14, 140");
        }
        rise_transition (delay_2x2) {
          values ("8.75, 260.75", \
                  "8.75, 260.75");
        }
        cell_fall (delay_2x2) {
          values ("14, 140", \
                  "14, 140");
        }
        fall_transition (delay_2x2) {
          values ("8.75, 260.75", \
                  "8.75, 260.75");
        }
      }
    }
  }
  cell (AND2x4_R) {
    area : 0.11664;
    pin (A) {
      direction : input;
      capacitance : 1.2;
    }
    pin (B) {
      direction : input;
      capacitance : 1.2;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("14, 77", \
                  "14, 77");
        }
        rise_transition (delay_2x2) {
          values ("8.75, 134.75", \
                  "8.75, 134.75");
        }
        cell_fall (delay_2x2) {
          values ("14, 77", \
                  "14, 77");
        }
        fall_transition (delay_2x2) {
          values ("8.75, 134.75", \
                  "8.75, 134.75");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("14, 77", \
                  "14, 77");
        }
        rise_transition (delay_2x2) {
          values ("8.75, 134.75", \
                  "8.75, 134.75");
        }
        cell_fall (delay_2x2) {
          values ("14, 77", \
                  "14, 77");
        }
        fall_transition (delay_2x2) {
          values ("8.75, 134.75", \
                  "8.75, 134.75");
        }
      }
    }
  }
  cell (INVx1_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("5.25, 257.25", \
                  "5.25, 257.25");
        }
        rise_transition (delay_2x2) {
          values ("5.25, 341.25", \
                  "5.25, 341.25");
        }
        cell_fall (delay_2x2) {
          values ("5.25, 257.25", \
                  "5.25, 257.25");
        }
        fall_transition (delay_2x2) {
          values ("5.25, 341.25", \
                  "5.25, 341.25");
        }
      }
    }
  }
  cell (INVx2_R) {
    area : 0.05832;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("5.25, 131.25", \
                  "5.25, 131.25");
        }
        rise_transition (delay_2x2) {
          values ("5.25, 173.25", \
                  "5.25, 173.25");
        }
        cell_fall (delay_2x2) {
          values ("5.25, 131.25", \
                  "5.25, 131.25");
        }
        fall_transition (delay_2x2) {
          values ("5.25, 173.25", \
                  "5.25, 173.25");
        }
      }
    }
  }
  cell (HB1x1_R) {
    area : 0.0729;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("21, 21", \
                  "21, 21");
        }
        rise_transition (delay_2x2) {
          values ("17.5, 101.5", \
                  "17.5, 101.5");
        }
        cell_fall (delay_2x2) {
          values ("21, 21", \
                  "21, 21");
        }
        fall_transition (delay_2x2) {
          values ("17.5, 101.5", \
                  "17.5, 101.5");
        }
      }
    }
  }
  cell (DFFHQNx1_R) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("17.5, 17.5", \
                  "17.5, 17.5");
        }
        fall_constraint (constraint_2x2) {
          values ("17.5, 17.5", \
                  "17.5, 17.5");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("4.375, 4.375", \
                  "4.375, 4.375");
        }
        fall_constraint (constraint_2x2) {
          values ("4.375, 4.375", \
                  "4.375, 4.375");
        }
      }
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.8;
      clock : true;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      max_capacitance : 46;
      max_transition : 320;
      timing () {
        related_pin : "CLK";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("35, 161", \
                  "35, 161");
        }
        rise_transition (delay_2x2) {
          values ("8.75, 260.75", \
                  "8.75, 260.75");
        }
        cell_fall (delay_2x2) {
          values ("35, 161", \
                  "35, 161");
        }
        fall_transition (delay_2x2) {
          values ("8.75, 260.75", \
                  "8.75, 260.75");
        }
      }
    }
  }
}
