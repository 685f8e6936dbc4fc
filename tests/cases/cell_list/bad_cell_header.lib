/* A cell header without its closing parenthesis */
library (test_bad_header) {
  cell (NAND2x1_ASAP7_75t_R {
    area : 0.1;
    pin (Y) { direction : output; }
  }
}
