library (spec_slow_r) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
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
          values ("15, 195", \
                  "15, 195");
        }
        rise_transition (delay_2x2) {
          values ("10, 370", \
                  "10, 370");
        }
        cell_fall (delay_2x2) {
          values ("15, 195", \
                  "15, 195");
        }
        fall_transition (delay_2x2) {
          values ("10, 370", \
                  "10, 370");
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
          values ("15, 105", \
                  "15, 105");
        }
        rise_transition (delay_2x2) {
          values ("10, 190", \
                  "10, 190");
        }
        cell_fall (delay_2x2) {
          values ("15, 105", \
                  "15, 105");
        }
        fall_transition (delay_2x2) {
          values ("10, 190", \
                  "10, 190");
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
          values ("20, 200", \
                  "20, 200");
        }
        rise_transition (delay_2x2) {
          values ("12.5, 372.5", \
                  "12.5, 372.5");
        }
        cell_fall (delay_2x2) {
          values ("20, 200", \
                  "20, 200");
        }
        fall_transition (delay_2x2) {
          values ("12.5, 372.5", \
                  "12.5, 372.5");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("20, 200", \
                  "20, 200");
        }
        rise_transition (delay_2x2) {
          values ("12.5, 372.5", \
                  "12.5, 372.5");
        }
        cell_fall (delay_2x2) {
          values ("20, 200", \
                  "20, 200");
        }
        fall_transition (delay_2x2) {
          values ("12.5, 372.5", \
                  "12.5, 372.5");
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
          values ("20, 110", \
                  "20, 110");
        }
        rise_transition (delay_2x2) {
          values ("12.5, 192.5", \
                  "12.5, 192.5");
        }
        cell_fall (delay_2x2) {
          values ("20, 110", \
                  "20, 110");
        }
        fall_transition (delay_2x2) {
          values ("12.5, 192.5", \
                  "12.5, 192.5");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("20, 110", \
                  "20, 110");
        }
        rise_transition (delay_2x2) {
          values ("12.5, 192.5", \
                  "12.5, 192.5");
        }
        cell_fall (delay_2x2) {
          values ("20, 110", \
                  "20, 110");
        }
        fall_transition (delay_2x2) {
          values ("12.5, 192.5", \
                  "12.5, 192.5");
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
          values ("7.5, 367.5", \
                  "7.5, 367.5");
        }
        rise_transition (delay_2x2) {
          values ("7.5, 487.5", \
                  "7.5, 487.5");
        }
        cell_fall (delay_2x2) {
          values ("7.5, 367.5", \
                  "7.5, 367.5");
        }
        fall_transition (delay_2x2) {
          values ("7.5, 487.5", \
                  "7.5, 487.5");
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
          values ("7.5, 187.5", \
                  "7.5, 187.5");
        }
        rise_transition (delay_2x2) {
          values ("7.5, 247.5", \
                  "7.5, 247.5");
        }
        cell_fall (delay_2x2) {
          values ("7.5, 187.5", \
                  "7.5, 187.5");
        }
        fall_transition (delay_2x2) {
          values ("7.5, 247.5", \
                  "7.5, 247.5");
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
          values ("29, 29", \
                  "29, 29");
        }
        rise_transition (delay_2x2) {
          values ("25, 145", \
                  "25, 145");
        }
        cell_fall (delay_2x2) {
          values ("29, 29", \
                  "29, 29");
        }
        fall_transition (delay_2x2) {
          values ("25, 145", \
                  "25, 145");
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
          values ("25, 25", \
                  "25, 25");
        }
        fall_constraint (constraint_2x2) {
          values ("25, 25", \
                  "25, 25");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("6.25, 6.25", \
                  "6.25, 6.25");
        }
        fall_constraint (constraint_2x2) {
          values ("6.25, 6.25", \
                  "6.25, 6.25");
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
          values ("50, 230", \
                  "50, 230");
        }
        rise_transition (delay_2x2) {
          values ("12.5, 372.5", \
                  "12.5, 372.5");
        }
        cell_fall (delay_2x2) {
          values ("50, 230", \
                  "50, 230");
        }
        fall_transition (delay_2x2) {
          values ("12.5, 372.5", \
                  "12.5, 372.5");
        }
      }
    }
  }
}
