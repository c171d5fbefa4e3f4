/* ============================================================================
 * fabric_pll_ss.lib    Abstract timing view of the analog fabric PLL, SS
 * ============================================================================ */
library (fabric_pll_ss) {
    technology (cmos);
    delay_model : table_lookup;
    time_unit : "1ps";
    voltage_unit : "1V";
    current_unit : "1mA";
    leakage_power_unit : "1mW";
    capacitive_load_unit (1, ff);
    pulling_resistance_unit : "1kohm";

    nom_process : 1.0;
    nom_temperature : 100;
    nom_voltage : 0.63;
    operating_conditions (ss_0p63v_100c) {
        process : 1.0;
        temperature : 100;
        voltage : 0.63;
        tree_type : balanced_tree;
    }
    default_operating_conditions : ss_0p63v_100c;

    input_threshold_pct_rise : 50;
    input_threshold_pct_fall : 50;
    output_threshold_pct_rise : 50;
    output_threshold_pct_fall : 50;
    slew_lower_threshold_pct_rise : 10;
    slew_upper_threshold_pct_rise : 90;
    slew_lower_threshold_pct_fall : 10;
    slew_upper_threshold_pct_fall : 90;
    slew_derate_from_library : 1.0;
    default_max_transition : 320;
    default_fanout_load : 1;
    default_cell_leakage_power : 0;

    /* The analog supply is regulated at 0.7 V at every corner */
    voltage_map (VDDA, 0.70);
    voltage_map (VSS, 0.00);

    type (bus5) {
        base_type : array;
        data_type : bit;
        bit_width : 5;
        bit_from : 4;
        bit_to : 0;
        downto : true;
    }
    type (bus8) {
        base_type : array;
        data_type : bit;
        bit_width : 8;
        bit_from : 7;
        bit_to : 0;
        downto : true;
    }

    cell (fabric_pll) {
        area : 484.0;
        is_macro_cell : true;
        dont_touch : true;
        dont_use : true;
        interface_timing : true;

        pg_pin (VDDA) {
            voltage_name : VDDA;
            pg_type : primary_power;
            direction : input;
        }
        pg_pin (VSS) {
            voltage_name : VSS;
            pg_type : primary_ground;
            direction : input;
        }

        /* 5 mA from VDDA_PLL at 0.7 V */
        cell_leakage_power : 3.5;
        leakage_power () {
            related_pg_pin : VDDA;
            value : 3.5;
        }

        pin (ref_clk) {
            direction : input;
            clock : true;
            capacitance : 1.2;
            max_transition : 80;
            related_power_pin : VDDA;
            related_ground_pin : VSS;
        }

        /* Reset and dividers are static while the PLL runs, so they have no check */
        pin (reset) {
            direction : input;
            capacitance : 0.8;
            related_power_pin : VDDA;
            related_ground_pin : VSS;
        }
        bus (ref_div) {
            bus_type : bus5;
            direction : input;
            capacitance : 0.8;
            related_power_pin : VDDA;
            related_ground_pin : VSS;
        }
        bus (fb_div) {
            bus_type : bus8;
            direction : input;
            capacitance : 0.8;
            related_power_pin : VDDA;
            related_ground_pin : VSS;
        }

        /* The output clock has no arc from any input. The SDC creates fclk on it */
        pin (clk_out) {
            direction : output;
            max_capacitance : 40;
            related_power_pin : VDDA;
            related_ground_pin : VSS;
        }

        /* Lock rises some microseconds after reset falls, with no clock of its own */
        pin (lock) {
            direction : output;
            max_capacitance : 20;
            related_power_pin : VDDA;
            related_ground_pin : VSS;
        }
    }
}
