// Read latency results

package read_latency_record;

    // Banks that each port has a request for, from its request register until the word returns
    logic [3:0][15:0] wanted_banks = '0;

    // Figures of each partition
    int unsigned requests [4] = '{default: 0};
    int unsigned returned [4] = '{default: 0};
    int unsigned measured [4] = '{default: 0};
    int          fastest [4] = '{default: -1};
    int          slowest [4] = '{default: -1};
    int          worst [4] = '{default: -1};
    int          worst_accept [4] = '{default: -1};
    int          worst_return [4] = '{default: -1};
    int unsigned errors [4] = '{default: 0};

endpackage
