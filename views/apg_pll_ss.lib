/* Evora-APG PLL black box, slow corner (SS, 0.63 V, 100 C): pins and interface timing */
library (apg_pll_ss) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P63V_100C;

  slew_derate_from_library : 1.0;
  slew_lower_threshold_pct_fall : 10.0;
  slew_upper_threshold_pct_fall : 90.0;
  slew_lower_threshold_pct_rise : 10.0;
  slew_upper_threshold_pct_rise : 90.0;
  input_threshold_pct_fall : 50.0;
  input_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;

  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_inout_pin_cap : 0.0;
  default_fanout_load : 1.0;

  /* The analog data gives one setup and one hold figure, so each table is flat. */
  lu_table_template (apg_pll_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.005, 0.200");
    index_2 ("0.005, 0.200");
  }

  type (apg_pll_cfg) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (apg_pll) {
    area : 1200.0;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* reference clock, 100 MHz */
    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 0.003;
    }

    /* PLL output: pclk is created on this pin in the constraints, so it has no arc. */
    pin (CLKOUT) {
      direction : output;
      max_capacitance : 0.015;
    }

    /* configuration, sampled on the rising edge of REFCLK */
    bus (CFG) {
      bus_type : apg_pll_cfg;
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "REFCLK";
        timing_type : setup_rising;
        rise_constraint (apg_pll_constraint) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
        fall_constraint (apg_pll_constraint) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
      }
      timing () {
        related_pin : "REFCLK";
        timing_type : hold_rising;
        rise_constraint (apg_pll_constraint) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
        fall_constraint (apg_pll_constraint) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
      }
    }

    /* enable, sampled like CFG */
    pin (EN) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "REFCLK";
        timing_type : setup_rising;
        rise_constraint (apg_pll_constraint) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
        fall_constraint (apg_pll_constraint) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
      }
      timing () {
        related_pin : "REFCLK";
        timing_type : hold_rising;
        rise_constraint (apg_pll_constraint) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
        fall_constraint (apg_pll_constraint) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
      }
    }

    /* Lock is asynchronous to every clock. Its load limit is taken as that of CLKOUT. */
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.015;
    }
  }
}
