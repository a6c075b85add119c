# EXCLUSIONS
[[coverage.exclude]]
module = "pcs_port"
text = ["if (error_total[lane] > 3'd3)"]
reason = "two error events of a lane meet only when a TS1 parity error meets a word error, at most once per TS1, and the cycles between without an event clear the backlog, so the backlog never exceeds one and the total never exceeds three"
