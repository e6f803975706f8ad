"""Liberty reader for the block's timing views."""

import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|(.)', re.S)


class LibertyError(Exception):
    pass


class Group:
    """A Liberty group: its type, arguments, simple and complex attributes, and subgroups in file order."""

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else None


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if match.group(1) is not None:
            raise LibertyError(f"line {line}: character {word!r} not understood")
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word, line
        line += word.count("\n")


def parse(text):
    """Parse a Liberty file into its library group, or raise LibertyError with the line that is not understood."""
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError(f"the file ends inside a statement (wanted {expected or 'more'})")
        word, line = stream[position]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: {word!r} where {expected!r} belongs")
        position += 1
        return word, line

    def arguments():
        take("(")
        values = []
        while True:
            word, line = take()
            if word == ")":
                return values
            if word in "{};:":
                raise LibertyError(f"line {line}: {word!r} inside an argument list")
            if word != ",":
                values.append(unquote(word))

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise LibertyError(f"line {line}: statement starts with {word!r}")
            following, _ = stream[position] if position < len(stream) else (None, None)
            if following == ":":
                take(":")
                parts = []
                while True:
                    value, value_line = take()
                    if value == ";":
                        break
                    if value in "(){}:,":
                        raise LibertyError(f"line {value_line}: {value!r} in the value of {word}")
                    parts.append(unquote(value))
                if not parts:
                    raise LibertyError(f"line {line}: attribute {word} has no value")
                group.attributes[word] = " ".join(parts)
            elif following == "(":
                values = arguments()
                after, after_line = take()
                if after == "{":
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.append((word, values))
                else:
                    raise LibertyError(f"line {after_line}: {after!r} after {word}(...)")
            else:
                raise LibertyError(f"line {line}: {word} is neither an attribute nor a group")

    word, line = take()
    if word != "library":
        raise LibertyError(f"line {line}: the file starts with {word!r}, not library")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if position != len(stream):
        raise LibertyError(f"line {stream[position][1]}: text after the library group")
    return library


def read(path):
    with open(path) as handle:
        return parse(handle.read())
