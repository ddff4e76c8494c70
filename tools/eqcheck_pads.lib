/* eqcheck reads the kit's IO cells as boxes, which would stop a held scan_en or test_mode at its pad,
   so the proof reads these pass-through pads in place of the IO library */
library (yildun_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";

  cell (sg13g2_IOPadIn) {
    pin (pad) {
      direction : input;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) {
      direction : input;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }

  cell (sg13g2_IOPadVdd) {
  }

  cell (sg13g2_IOPadVss) {
  }

  cell (sg13g2_IOPadIOVdd) {
  }

  cell (sg13g2_IOPadIOVss) {
  }

  cell (bondpad_70x70) {
    pin (pad) {
      direction : input;
    }
  }
}
