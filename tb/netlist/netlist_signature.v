// Hash of the netlist's state, for comparing two runs
package netlist_signature;

    // The hash is a sum of one term per flip-flop and block RAM word, kept
    // up to date on every change, so it does not depend on the order in
    // which the cells run and comes back to its value when the state does.
    longint unsigned state = 64'd0;
    longint unsigned changes = 64'd0;
    bit              reporter_taken = 1'b0;

    function automatic longint unsigned mix(input longint unsigned value);
        longint unsigned z;
        z = value + 64'h9E3779B97F4A7C15;
        z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
        z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
        return z ^ (z >> 31);
    endfunction

    function automatic longint unsigned name_hash(input string name);
        longint unsigned hash;
        hash = 64'hCBF29CE484222325;
        for (int index = 0; index < name.len(); index++)
            hash = (hash ^ longint'(name[index])) * 64'h100000001B3;
        return hash;
    endfunction

    function automatic void change(input longint unsigned owner, input longint unsigned old_value,
                                   input longint unsigned new_value);
        state = state - mix(owner + old_value * 64'hD6E8FEB86659FD93)
                      + mix(owner + new_value * 64'hD6E8FEB86659FD93);
        changes = changes + 64'd1;
    endfunction

endpackage
