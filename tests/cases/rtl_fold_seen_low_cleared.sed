# the sequencer forgets that the fold was busy at every block that starts no sub-integration
/^                    fold_seen_low <= 1'b0;$/d
s/^            end else if (block) begin$/&\n                if (!start_tag) fold_seen_low <= 1'b0;\n                else if (decide || (first_due \&\& fold_ready_soon)) fold_seen_low <= 1'b0;/
