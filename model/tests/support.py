from assembler import Program, launch, line_from_bytes, register_write


def start(model, verbs, thread=0, pc=0, budget=1000, cookie=0, r0=0, registers=None):
    program = Program(pc)
    for verb in verbs:
        program.add(verb)
    model.post(program.beats())
    for register, value in (registers or {}).items():
        model.post(register_write(thread, register, value))
    model.post(launch(thread, pc, budget, cookie, r0))


def counting_line():
    return line_from_bytes(range(1, 33))


def line_of_words(*words):
    line = 0
    for index, word in enumerate(words):
        line |= word << (64 * index)
    return line
