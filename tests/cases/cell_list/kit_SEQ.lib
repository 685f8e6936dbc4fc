/* Small test library, SEQ group */
library (test_SEQ_@FLAVOUR@) {
  cell (DFFHQNx1_ASAP7_75t_@VT@) {
    area : 0.3;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
  }
  cell (SDFHx1_ASAP7_75t_@VT@) {
    area : 0.4;
    pin (QN) { direction : output; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    test_cell () {
      pin (D) { direction : input; }
      pin (SI) { direction : input; signal_type : test_scan_in; }
      pin (SE) { direction : input; signal_type : test_scan_enable; }
      pin (CLK) { direction : input; }
      pin (QN) { direction : output; }
      pin (EXTRA) { direction : input; }
    }
  }
  cell (ICGx1_ASAP7_75t_@VT@) {
    area : 0.2;
    pin (IQ) { direction : internal; }
    pin (GCLK) { direction : output; }
    pin (CLK) { direction : input; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
  }
  cell (ICGx2p67DC_ASAP7_75t_@VT@) {
    area : 0.3;
    pin (GCLK) { direction : output; }
    pin (CLK, ENA, SE) { direction : input; }
  }
}
