/* Small test library, OA group */
library (test_OA_@FLAVOUR@) {
  cell (OAI33x1_ASAP7_75t_@VT@) {
    area : 0.2;
    pin (Y) { direction : output; }
    pin (A1, A2, A3, B1, B2, B3) { direction : input; }
  }
  cell (OAI333xp33_ASAP7_75t_@VT@) {
    area : 0.16;
    pin (Y) { direction : output; }
    pin (A1, A2, A3, B1, B2, B3, C1, C2, C3) { direction : input; }
  }
  cell (OAI21x1_ASAP7_75t_@VT@) {
    area : 0.1;
    pin (Y) { direction : output; }
    pin (A1, A2, B) { direction : input; }
  }
}
