/* A cell name without a drive strength */
library (test_bad_drive) {
  cell (NAND2_ASAP7_75t_R) {
    area : 0.1;
    pin (Y) { direction : output; }
    pin (A, B) { direction : input; }
  }
}
