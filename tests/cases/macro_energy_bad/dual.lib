/* one two-port macro, in femtofarads, with no group for B's state 011 */
library(test_dual_typ) {
  delay_model : table_lookup ;
  capacitive_load_unit (1000,ff) ;
  voltage_unit : "1V" ;
  time_unit : "1ns" ;

  cell(TEST_DUAL) {
    area : 200.0 ;
    pin(A_CLK) {
      direction : input ;
      clock : true ;
      internal_power() {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_MEN & (A_WEN | A_REN)";
        rise_power("scalar") { values (1.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power("scalar") { values (35.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power("scalar") { values (40.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & A_REN";
        rise_power("scalar") { values (45.0); }
        fall_power("scalar") { values (0); }
      }
    }
    pin(B_CLK) {
      direction : input ;
      clock : true ;
      internal_power() {
        when : "!B_MEN & !B_WEN & !B_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!B_MEN & !B_WEN & B_REN";
        rise_power("scalar") { values (0.3); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!B_MEN & B_WEN & !B_REN";
        rise_power("scalar") { values (0.5); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "B_MEN & !B_WEN & !B_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "B_MEN & !B_WEN & B_REN";
        rise_power("scalar") { values (35.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "B_MEN & B_WEN & !B_REN";
        rise_power("scalar") { values (40.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "B_MEN & B_WEN & B_REN";
        rise_power("scalar") { values (45.0); }
        fall_power("scalar") { values (0); }
      }
    }
  }
}
