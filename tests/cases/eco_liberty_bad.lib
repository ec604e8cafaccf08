/* A bad case for liberty_tables.py: the transition table has three load
   points in its index and two values in its row. */
library (bad_case) {
    cell ("bad_buffer") {
        pin ("A") {
            direction : "input";
            capacitance : 0.002;
        }
        pin ("X") {
            direction : "output";
            timing () {
                related_pin : "A";
                rise_transition ("table") {
                    index_1 ("0.1, 0.5");
                    index_2 ("0.001, 0.01, 0.1");
                    values ("0.05, 0.1", "0.06, 0.12");
                }
            }
        }
    }
}
