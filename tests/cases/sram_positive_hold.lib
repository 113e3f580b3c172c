/* SRAM pin with a positive hold constraint, which an early check derate of 0.90 would ease */
library (sram_positive_hold) {
    cell (sram) {
        pin (addr0) {
            direction : input;
            timing () {
                timing_type : setup_rising;
                related_pin : "clk0";
                rise_constraint (CONSTRAINT_TABLE) {
                    values ("0.103, 0.103", "0.103, 0.103");
                }
            }
            timing () {
                timing_type : hold_rising;
                related_pin : "clk0";
                rise_constraint (CONSTRAINT_TABLE) {
                    values ("-0.056, 0.020", "-0.056, -0.056");
                }
            }
        }
    }
}
