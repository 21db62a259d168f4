library (temp_supply_sensor_fast_1p32V_m40C) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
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
  slew_derate_from_library : 1;
  default_max_transition : 1.0;
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;
  voltage_map (vdda, 1.32);
  voltage_map (vssa, 0.00);
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;

  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.005, 0.1");
  }

  type (result_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (temp_supply_sensor) {
    area : 50000;
    interface_timing : true;
    dont_touch : true;

    /* the analog supply draws 2 mA, all of it static */
    cell_leakage_power : 2640000000;
    leakage_power () {
      related_pg_pin : vdda;
      value : 2640000000;
    }

    pg_pin (vdda) {
      pg_type : primary_power;
      voltage_name : vdda;
    }
    pg_pin (vssa) {
      pg_type : primary_ground;
      voltage_name : vssa;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 1.0;
      related_power_pin : vdda;
      related_ground_pin : vssa;
    }

    pin (start) {
      direction : input;
      capacitance : 0.004;
      max_transition : 1.0;
      related_power_pin : vdda;
      related_ground_pin : vssa;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.5");
        }
        fall_constraint (scalar) {
          values ("3.5");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.4");
        }
        fall_constraint (scalar) {
          values ("0.4");
        }
      }
    }

    pin (channel) {
      direction : input;
      capacitance : 0.004;
      max_transition : 1.0;
      related_power_pin : vdda;
      related_ground_pin : vssa;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.5");
        }
        fall_constraint (scalar) {
          values ("3.5");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.4");
        }
        fall_constraint (scalar) {
          values ("0.4");
        }
      }
    }

    /* result and done may change 0.0 ns after the rising clk edge, and this view carries that earliest
       change for hold. the slow and typical views carry the latest valid time, 4.0 ns, for setup. */
    bus (result) {
      bus_type : result_bus;
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : vdda;
      related_ground_pin : vssa;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load) {
          values ("0.0, 0.0");
        }
        cell_fall (output_load) {
          values ("0.0, 0.0");
        }
        rise_transition (output_load) {
          values ("0.07, 0.28");
        }
        fall_transition (output_load) {
          values ("0.07, 0.28");
        }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : vdda;
      related_ground_pin : vssa;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load) {
          values ("0.0, 0.0");
        }
        cell_fall (output_load) {
          values ("0.0, 0.0");
        }
        rise_transition (output_load) {
          values ("0.07, 0.28");
        }
        fall_transition (output_load) {
          values ("0.07, 0.28");
        }
      }
    }
  }
}
