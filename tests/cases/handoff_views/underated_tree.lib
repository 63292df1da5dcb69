library (tiny_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("sum") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("240");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("266");
        }
      }
    }
    pin("a") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("120.5");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0;
    pin("data[3]") {
      direction : input;
      capacitance : 0.7;
    }
    pin("data[2]") {
      direction : input;
      capacitance : 0.7;
    }
    pin("data[1]") {
      direction : input;
      capacitance : 0.7;
    }
    pin("data[0]") {
      direction : input;
      capacitance : 0.7;
    }
    }
    bus("sum") {
      bus_type : sum;
      direction : output;
      pin("sum[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("310.2");
          }
        }
      }
      pin("sum[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("305.7");
          }
        }
      }
    }
  }
}
