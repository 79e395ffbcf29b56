/* ========================================================================== */
/* planted.lib : timing model that still holds the withdrawn macro            */
/* ========================================================================== */
library (ref_builder_ss) {
  time_unit : "1ns" ;
  cell (ref_builder) {
    area : 108463.0 ;
  }
  cell ("fakeram_256x64") {
    area : 722.3 ;
  }
}
