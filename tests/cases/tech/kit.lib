library (case_kit) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 320;
  cell (DFFCASE) {
    area : 0.29;
    pin (CLK) {
      direction : input;
      clock : true;
      max_transition : 320;
    }
    pin (D) {
      direction : input;
      max_transition : 320;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
