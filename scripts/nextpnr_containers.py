def members(container):
    # the containers of this nextpnr give an iterator without __iter__, so it is stepped by hand
    iterator = container.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def entries(mapping):
    for entry in members(mapping):
        yield str(entry.first), entry.second
