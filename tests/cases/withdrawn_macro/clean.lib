/* ========================================================================== */
/* clean.lib : timing model of the top, no withdrawn macro                    */
/* ========================================================================== */
library (ref_builder_ss) {
  time_unit : "1ns" ;
  cell (ref_builder) {
    area : 108463.0 ;
  }
}
