/* Small test library, SIMPLE group; @VT@ stands for the flavour suffix */
library (test_SIMPLE_@FLAVOUR@) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }
  cell (NAND2x1_ASAP7_75t_@VT@) {
    area : 0.1;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          values ( \
            "1.0, 2.0", \
            "3.0, 4.0" \
          );
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
  }
  cell (NAND2xp5_ASAP7_75t_@VT@) {
    area : 0.05;
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
  }
  cell (NAND2x1p5_ASAP7_75t_@VT@) {
    area : 0.15;
    pin (Y) {
      direction : output;
    }
    pin (A, B) {
      direction : input;
    }
  }
}
