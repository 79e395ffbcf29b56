/* ========================================================================== */
/* fakeram7_128x64.lib : macro model of the planted platform                  */
/* ========================================================================== */
library (fakeram7_128x64) {
  cell (fakeram7_128x64) {
    area : 361.15 ;
  }
}
