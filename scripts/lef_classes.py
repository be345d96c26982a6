"""CLASS and SIZE of each MACRO in LEF files."""


def lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    macros.setdefault(macro, {"class": None, "size": None})
                elif macro and words[:1] == ["CLASS"] and macros[macro]["class"] is None:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:1] == ["SIZE"]:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return macros


def lef_classes(paths):
    return {name: macro["class"] for name, macro in lef_macros(paths).items()}
