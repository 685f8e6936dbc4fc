/* Small test library, multi-bit flops */
library (test_DFFHQNV2X_@FLAVOUR@) {
  cell (DFFHQNV2Xx1_ASAP7_75t_@VT@) {
    area : 0.5;
    pin (CLK) { direction : input; }
    bundle (D) {
      members (D0, D1);
      direction : input;
      pin (D0) { capacitance : 0.5; }
      pin (D1) { capacitance : 0.5; }
    }
    bundle (QN) {
      members (QN0, QN1);
      direction : output;
    }
  }
}
