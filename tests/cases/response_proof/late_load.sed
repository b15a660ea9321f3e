# ----------------------------------------------------------------------
# late_load.sed    Response loaded at CORE_DONE, one cycle late
# ----------------------------------------------------------------------
/^    end else if (state == CORE_WAIT && acknowledge_seen) begin$/{
N
s/^    end else if (state == CORE_WAIT && acknowledge_seen) begin\(\n *response <= core_response;\)$/    end else if (state == CORE_DONE) begin\1/
}
