/* Small test library, AO group */
library (test_AO_@FLAVOUR@) {
  cell (AOI221x1_ASAP7_75t_@VT@) {
    area : 0.2;
    pin (Y) { direction : output; function : "!((A1 * A2) + (B1 * B2) + C)"; }
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C) { direction : input; }
  }
  cell (AOI222x1_ASAP7_75t_@VT@) {
    area : 0.25;
    pin (Y) { direction : output; function : "!((A1 * A2) + (B1 * B2) + (C1 * C2))"; }
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C1) { direction : input; }
    pin (C2) { direction : input; }
  }
  cell (AO333x1_ASAP7_75t_@VT@) {
    area : 0.3;
    pin (Y) { direction : output; }
    pin (A1, A2, A3, B1, B2, B3, C1, C2, C3) { direction : input; }
  }
  cell (A2O1A1O1Ix1_ASAP7_75t_@VT@) {
    area : 0.15;
    pin (Y) { direction : output; }
    pin (A1, A2, B, C, D) { direction : input; }
  }
  cell (A2O1A1O1A1Ix1_ASAP7_75t_@VT@) {
    area : 0.18;
    pin (Y) { direction : output; }
    pin (A1, A2, B, C, D, E) { direction : input; }
  }
}
