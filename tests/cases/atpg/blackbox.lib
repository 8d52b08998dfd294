/* ------------------------------------------------------------------------- */
/* blackbox.lib    Black-box macro of the ATPG unit test                     */
/* ------------------------------------------------------------------------- */
library (unit_blackbox_lib) {
  type (bus2) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
  }
  cell (unit_blackbox) {
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (EN) {
      direction : input ;
    }
    bus (DIN) {
      bus_type : bus2 ;
      direction : input ;
    }
    bus (DOUT) {
      bus_type : bus2 ;
      direction : output ;
    }
  }
}
