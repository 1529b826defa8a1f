/* one single-port macro, clock energy only */
library(test_single_typ) {
  delay_model : table_lookup ;
  capacitive_load_unit (1,pf) ;
  voltage_unit : "1V" ;
  time_unit : "1ns" ;

  cell(TEST_SINGLE) {
    area : 100.0 ;
    pin(A_CLK) {
      direction : input ;
      clock : true ;
      internal_power() {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_MEN & !A_WEN & A_REN";
        rise_power("scalar") { values (0.5); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_MEN & A_WEN & !A_REN";
        rise_power("scalar") { values (1.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_MEN & A_WEN & A_REN"
        rise_power("scalar") { values (2.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power("scalar") { values (60.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power("scalar") { values (70.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & A_REN";
        rise_power("scalar") { values (80.0); }
        fall_power("scalar") { values (0); }
      }
    }
    pin(A_MEN) {
      direction : input ;
      internal_power() {
        when : "A_MEN";
        rise_power("scalar") { values (0.2); }
        fall_power("scalar") { values (0.1); }
      }
    }
    bus(A_ADDR) {
      direction : input ;
      pin(A_ADDR[3:0]) {
        direction : input ;
      }
    }
  }
}
