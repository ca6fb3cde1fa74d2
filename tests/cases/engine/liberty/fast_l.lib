library (spec_fast_l) {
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
  cell (BUFx2_L) {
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
          values ("8.4, 113.4", \
                  "8.4, 113.4");
        }
        rise_transition (delay_2x2) {
          values ("5.6, 215.6", \
                  "5.6, 215.6");
        }
        cell_fall (delay_2x2) {
          values ("8.4, 113.4", \
                  "8.4, 113.4");
        }
        fall_transition (delay_2x2) {
          values ("5.6, 215.6", \
                  "5.6, 215.6");
        }
      }
    }
  }
  cell (BUFx4_L) {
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
          values ("8.4, 60.9", \
                  "8.4, 60.9");
        }
        rise_transition (delay_2x2) {
          values ("5.6, 110.6", \
                  "5.6, 110.6");
        }
        cell_fall (delay_2x2) {
          values ("8.4, 60.9", \
                  "8.4, 60.9");
        }
        fall_transition (delay_2x2) {
          values ("5.6, 110.6", \
                  "5.6, 110.6");
        }
      }
    }
  }
  cell (AND2x2_L) {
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
          values ("11.2, 116.2", \
                  "11.2, 116.2");
        }
        rise_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
        cell_fall (delay_2x2) {
          values ("11.2, 116.2", \
                  "11.2, 116.2");
        }
        fall_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("11.2, 116.2", \
                  "11.2, 116.2");
        }
        rise_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
        cell_fall (delay_2x2) {
          values ("11.2, 116.2", \
                  "11.2, 116.2");
        }
        fall_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
      }
    }
  }
  cell (AND2x4_L) {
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
          values ("11.2, 63.7", \
                  "11.2, 63.7");
        }
        rise_transition (delay_2x2) {
          values ("7, 112", \
                  "7, 112");
        }
        cell_fall (delay_2x2) {
          values ("11.2, 63.7", \
                  "11.2, 63.7");
        }
        fall_transition (delay_2x2) {
          values ("7, 112", \
                  "7, 112");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("11.2, 63.7", \
                  "11.2, 63.7");
        }
        rise_transition (delay_2x2) {
          values ("7, 112", \
                  "7, 112");
        }
        cell_fall (delay_2x2) {
          values ("11.2, 63.7", \
                  "11.2, 63.7");
        }
        fall_transition (delay_2x2) {
          values ("7, 112", \
                  "7, 112");
        }
      }
    }
  }
  cell (INVx1_L) {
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
          values ("4.2, 214.2", \
                  "4.2, 214.2");
        }
        rise_transition (delay_2x2) {
          values ("4.2, 284.2", \
                  "4.2, 284.2");
        }
        cell_fall (delay_2x2) {
          values ("4.2, 214.2", \
                  "4.2, 214.2");
        }
        fall_transition (delay_2x2) {
          values ("4.2, 284.2", \
                  "4.2, 284.2");
        }
      }
    }
  }
  cell (INVx2_L) {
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
          values ("4.2, 109.2", \
                  "4.2, 109.2");
        }
        rise_transition (delay_2x2) {
          values ("4.2, 144.2", \
                  "4.2, 144.2");
        }
        cell_fall (delay_2x2) {
          values ("4.2, 109.2", \
                  "4.2, 109.2");
        }
        fall_transition (delay_2x2) {
          values ("4.2, 144.2", \
                  "4.2, 144.2");
        }
      }
    }
  }
  cell (HB1x1_L) {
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
          values ("18, 18", \
                  "18, 18");
        }
        rise_transition (delay_2x2) {
          values ("14, 84", \
                  "14, 84");
        }
        cell_fall (delay_2x2) {
          values ("18, 18", \
                  "18, 18");
        }
        fall_transition (delay_2x2) {
          values ("14, 84", \
                  "14, 84");
        }
      }
    }
  }
  cell (DFFHQNx1_L) {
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
          values ("14, 14", \
                  "14, 14");
        }
        fall_constraint (constraint_2x2) {
          values ("14, 14", \
                  "14, 14");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("3.5, 3.5", \
                  "3.5, 3.5");
        }
        fall_constraint (constraint_2x2) {
          values ("3.5, 3.5", \
                  "3.5, 3.5");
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
          values ("28, 133", \
                  "28, 133");
        }
        rise_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
        cell_fall (delay_2x2) {
          values ("28, 133", \
                  "28, 133");
        }
        fall_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
      }
    }
  }
  cell (DFFLQNx1_L) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "!CLK";
      next_state : "!D";
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (constraint_2x2) {
          values ("14, 14", \
                  "14, 14");
        }
        fall_constraint (constraint_2x2) {
          values ("14, 14", \
                  "14, 14");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("3.5, 3.5", \
                  "3.5, 3.5");
        }
        fall_constraint (constraint_2x2) {
          values ("3.5, 3.5", \
                  "3.5, 3.5");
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
        timing_type : falling_edge;
        cell_rise (delay_2x2) {
          values ("28, 133", \
                  "28, 133");
        }
        rise_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
        cell_fall (delay_2x2) {
          values ("28, 133", \
                  "28, 133");
        }
        fall_transition (delay_2x2) {
          values ("7, 217", \
                  "7, 217");
        }
      }
    }
  }
}
