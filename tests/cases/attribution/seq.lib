library (small_seq) {
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  cell (SDFHx1_ASAP7_75t_R) {
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "QN";
        related_pg_pin : VDD;
        rise_power (passive_power_template_2x1) {
          index_1 ("20, 40");
          values ( \
            "0.4, 0.6" \
          );
        }
        fall_power (passive_power_template_2x1) {
          index_1 ("20, 40");
          values ( \
            "0.4, 0.6" \
          );
        }
      }
    }
    pin (D) {
      direction : input;
    }
  }
}
