library (dose_monitor_typ_1p20V_25C) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  voltage_map (VDD, 1.2);
  voltage_map (VSS, 0);
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.2;
  }
  default_operating_conditions : typ_1p20V_25C;

  cell (dose_monitor) {
    area : 40000;
    dont_touch : true;
    dont_use : true;
    is_macro_cell : true;
    cell_leakage_power : 1200;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (por_n) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 0.2;
      max_transition : 1.5;
    }
  }
}
