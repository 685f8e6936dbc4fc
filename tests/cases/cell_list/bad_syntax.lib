/* An attribute without its colon */
library (test_bad_syntax) {
  cell (NAND2x1_ASAP7_75t_R) {
    area 0.1;
    pin (Y) { direction : output; }
  }
}
