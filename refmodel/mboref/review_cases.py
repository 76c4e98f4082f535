def register(gen):
    pass
