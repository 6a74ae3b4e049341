# Terms of the end stage that A1 changes as a whole, each as the value that A0 computes and the value that replaces
# it, with the registers that take the new one. A new term is built from values that A0 has as nets.
END = "u_merge_end/"
WINDOW = 16


def changes(register, mask):
    request = []
    formats = []
    for slot in range(WINDOW):
        error = 0
        for index in range(4):
            error |= register("%sg_entry[%d].error_q[%d]" % (END, slot, index))
        formats.append(error)
        request.append(register("%sentry_valid[%d]" % (END, slot)) & ~register("%sentry_sent[%d]" % (END, slot)) &
                       (error | register("%sentry_last[%d]" % (END, slot))) & mask)

    # status turn: requests above the last grant first, then the lowest
    upper = [request[slot] & register("%su_status_turn.above[%d]" % (END, slot)) for slot in range(WINDOW)]
    upper_any = 0
    for value in upper:
        upper_any |= value
    pick_format = 0
    any_request = 0
    earlier = 0
    for slot in range(WINDOW):
        offered = (upper[slot] & upper_any) | (request[slot] & ~upper_any & mask)
        pick_format |= offered & ~earlier & formats[slot]
        earlier |= offered
        any_request |= request[slot]

    none = ~any_request & mask
    clear = ~pick_format & mask
    ready = ~register(END + "u_stage.spare_valid") & ~register("u_combine/stream_valid") & mask
    head_valid = register(END + "u_input.out_valid")
    head_last = register(END + "u_input.out_beat[288]")
    data = ready & none
    grant = data & head_valid

    # A status pick implies a request, so the word's select "no request" becomes "no format error picked". The head
    # moves on a data beat that is not the last one, and on a final beat, which is a pick without a format error.
    # The output stage sees a last beat at the head as no data beat.
    taken = ("and", ("and", ready, clear), ("not", ("and", none, head_last)))
    data_valid = ("and", head_valid, ("not", head_last))
    return [
        ("head", END + r"u_input\.", [(data, taken), (grant, ("and", taken, head_valid))]),
        ("last", END + r"entry_last\[", [(grant, head_valid)]),
        ("stage", END + r"u_stage\.(out_valid|spare_valid|u_main_gate|u_spare_gate)",
         [(head_valid, data_valid), (grant, ("and", grant, ("not", head_last)))]),
        ("select", END + r"u_stage\.(out|spare)_beat\[(\d|\d\d|[12]\d\d|30[0-5])\]$", [(none, clear)]),
    ]
