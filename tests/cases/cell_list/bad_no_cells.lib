/* A library without cells */
library (test_empty) {
  time_unit : "1ps";
}
