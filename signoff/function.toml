# Coverage exclusions, included by both levels

# Solver start while its result waits
[[coverage.exclude]]
module = "solver"
text = ["end else if (start) begin", "result_rate_50g <= start ? rate_50g : ring_rate_50g;", "end else if (busy) begin"]
reason = "A solver result waits only while the Chien search still works on the codeword before it, whose parity rows stay in the codeword buffer until its last message row has been read. A codeword whose syndromes completed in that time would need the buffer to hold those rows and two whole codewords, at least 133 rows of its 128. So the solver never sees a start while a result waits, and the pending start, its later begin and the datapath clock without a run cannot be reached."
