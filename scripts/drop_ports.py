import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*?)\);",
                      lambda match: match.group(1) + re.sub(r"\s*\\?\b" + name + r"\b\s*,?", " ", match.group(2)).rstrip(" ,") + ");",
                      text, count=1, flags=re.S)
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + name + r"\s*;", r"wire\1 " + port + ";", text)
        if not count:
            sys.exit(f"{source}: no output port {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
