/* Small macro library */
library (ram_test) {
  cell (ram_test) {
    area : 12.5;
    pin (clk) { direction : input; }
    bus (addr_in) { bus_type : addr_bus; direction : input; }
    bus (rd_out) { bus_type : data_bus; direction : output; }
  }
}
