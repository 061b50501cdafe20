# Brace groups of a Liberty file, found by their header text and returned as
# (begin, end) offsets, end just past the closing brace.


def group_end(text, begin):
    depth = 0
    for index in range(text.index("{", begin), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def group(text, header, start=0, end=None):
    begin = text.find(header, start, end)
    if begin < 0:
        return None
    close = group_end(text, begin)
    if close is None:
        return None
    return begin, close


def groups(text, header, start=0, end=None):
    found = []
    while True:
        span = group(text, header, start, end)
        if not span:
            return found
        found.append(span)
        start = span[1]
