/* Small test library, INVBUF group */
library (test_INVBUF_@FLAVOUR@) {
  cell (INVx1_ASAP7_75t_@VT@) {
    area : 0.05;
    pin (Y) { direction : output; function : "!A"; }
    pin (A) { direction : input; }
  }
  cell (INVxp33_ASAP7_75t_@VT@) {
    area : 0.04;
    pin (Y) { direction : output; function : "!A"; }
    pin (A) { direction : input; }
  }
  cell (BUFx2_ASAP7_75t_@VT@) {
    area : 0.1;
    pin (Y) { direction : output; function : "A"; }
    pin (A) { direction : input; }
  }
  cell (BUFx12f_ASAP7_75t_@VT@) {
    area : 0.4;
    pin (Y) { direction : output; function : "A"; }
    pin (A) { direction : input; }
  }
  cell (CKINVDCx5p33_ASAP7_75t_@VT@) {
    area : 0.3;
    pin (Y) { direction : output; function : "!A"; }
    pin (A) { direction : input; }
  }
}
