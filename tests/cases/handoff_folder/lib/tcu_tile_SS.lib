library (tcu_tile_TT) {
  cell ("tcu_tile") {
    pin("clk") {
      direction : input;
    }
  }
}
