/* ============================================================================
   bondpad_70x70.lib  Timing view of the platform's bond pad
   ============================================================================ */

/* The bond pad is metal only, joined to its I/O cell's pad pin by overlap, so
   it has one pin and no arcs, and serves every corner. */
library (bondpad_70x70) {
  delay_model             : table_lookup;
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  nom_process             : 1.0;
  nom_voltage             : 1.2;
  nom_temperature         : 25.0;

  cell (bondpad_70x70) {
    area      : 4900;
    pad_cell  : true;
    bond_pads : 1;
    dont_use  : true;
    pin (pad) {
      direction   : input;
      is_pad      : true;
      capacitance : 0.0;
    }
  }
}
