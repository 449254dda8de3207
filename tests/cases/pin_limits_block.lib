library (pin_limits_block) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("pin_limits_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0000;
    pin("data[1]") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("data[0]") {
      direction : input;
      capacitance : 1.0000;
    }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.0000;
    }
  }
}
