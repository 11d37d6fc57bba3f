#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_select.py  Which released levels' CI parts run in full
# ----------------------------------------------------------------------------
"""Compare what each released level's CI part reads with that level's release.

A level's part reads two kinds of thing, and both are compared:

* its commands: a dry run of the part's make goals (make -n -B -i, which
  follows the recursive make lines), with the exported make variables, joined
  and normalised; its SHA-256 is the fingerprint;
* its files: every tracked file that those commands name, resolved through
  the copies of the sources that the make rules build (a file of
  build/X/src/ is its source file plus the copy's patches), the files that
  the sign-off configurations and design files they name point to, the files
  that pytest collects, and the files that the scripts among them name or
  import, to a fixed point. A few paths are compared by presence alone:
  open-item lists and test-runner configurations that do not exist, and the
  specification that the design check only looks for.

Files under build/ are made from tracked files and are not listed; the steps
that CI runs on every run whatever the comparison says (the lock check and
the shared copy of the sources) are not part of a level: what a part reads
from the copy is listed by its sources.

  ci_select.py manifest --level 1.2 --commit C --part grade-test --goals "..." [--release-goals "..."] -o FILE
      writes the manifest of a level from its release commit (needs git)
  ci_select.py decide [--manifests DIR] [--parts-out FILE] [--merge T=A+B]...
      compares the checkout with each manifest, prints one line a level and
      writes the parts to run in full (needs no git); exits 2 on a manifest
      that cannot be read
  ci_select.py audit --manifest FILE --lock-folder DIR TRACE...
      checks a traced run of a part (strace -f -y, see STRACE_OPTIONS)
      against the files that the checkout's comparison lists for it; DIR
      is the folder that holds the lock (lock/ and lock.sha256), which
      the repository does not hold

Standard library only.
"""

import argparse
import fnmatch
import hashlib
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib

FORMAT = "ci_manifest 1"
GENERATOR = "scripts/ci_select.py manifest, run by make ci-manifests"

# The environment of every dry run: the same on every machine, so that the
# commands do not depend on the host or on the caller's variables.
DRY_ENV = {"LC_ALL": "C", "FLOW_HOME": "/FLOW_HOME", "PDK_ROOT": "/PDK_ROOT", "PYTHON_EXE": "/PYTHON_EXE"}
# The target that prints the exported make variables, added to each dry run
ENV_TARGET = "ci-select-exported-variables"
ENV_MARK = "ci-select-make-variables:"
ENV_EVAL = (f"{ENV_TARGET}: ; +@env | LC_ALL=C sort; "
            f"echo '{ENV_MARK} $(foreach v,$(.VARIABLES),$(if $(filter file override,$(origin $v)),$v))'; "
            "echo 'SHELL=$(SHELL)'; echo '.SHELLFLAGS=$(.SHELLFLAGS)'")
# Folders and files that are never a tracked input (.gitignore's, and the
# cache that pytest writes where it runs)
IGNORED_DIRS = {".git", "build", "__pycache__", "obj_dir", ".pytest_cache"}
IGNORED_SUFFIXES = (".pyc",)
# Paths that the sign-off command reads when they exist
SIGNOFF_IMPLICIT = ("tb/pending", "signoff/pending")
# Paths that pytest reads when they exist, from the root of the checkout
PYTEST_IMPLICIT = ("pytest.ini", "pyproject.toml", "tox.ini", "setup.cfg", "conftest.py")
# Files whose text is searched for further files that they name or import
SCANNED = (".tcl", ".py", ".sdc", ".mk", ".sh", ".in", ".sed", ".yaml", ".toml", ".json")
TRACE_RE = re.compile(r"^(?P<file>.*?)(?::(?P<line>\d+))?: update target '(?P<target>[^']+)' due to: .*$")
# Make's own variables, which are in the environment of every recipe
MAKE_OWN = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "GNUMAKEFLAGS", "MAKEOVERRIDES", "CURDIR", "MAKEFILE_LIST"}
# Shell words after which a word is a command name
COMMAND_AFTER = {";", "&&", "||", "|", "(", "{", "then", "do", "else", "elif", "if", "while", "until", "!", "&", "time"}
TOKEN_RE = re.compile(r"[\w.+\-/*]+")
COPY_RE = re.compile(r"^build/(?P<name>[\w.-]+)/src/applied$")


class Failure(Exception):
    """A manifest or a dry run that cannot be used."""


# ----------------------------------------------------------------------------
# Trees: a release commit (git) or the checkout (files)
# ----------------------------------------------------------------------------
class GitTree:
    """The tracked files of one commit, read with git show COMMIT:PATH."""

    def __init__(self, repo, commit):
        self.repo, self.commit = repo, commit
        listing = subprocess.run(["git", "-C", repo, "ls-tree", "-r", "--name-only", "-z", commit],
                                 capture_output=True, check=True).stdout.decode()
        self.files = set(name for name in listing.split("\0") if name)
        self.dirs = {str(parent) for name in self.files for parent in pathlib.PurePosixPath(name).parents}
        self.dirs.discard(".")
        self.cache = {}

    def read(self, path):
        if path not in self.cache:
            self.cache[path] = subprocess.run(["git", "-C", self.repo, "show", f"{self.commit}:{path}"],
                                              capture_output=True, check=True).stdout
        return self.cache[path]


class WorkTree:
    """The files of a checkout, without git: every file outside build/."""

    def __init__(self, root):
        self.root = pathlib.Path(root)
        self.files = set()
        for folder, dirs, names in os.walk(self.root):
            dirs[:] = [name for name in dirs if name not in IGNORED_DIRS]
            relative = pathlib.Path(folder).relative_to(self.root)
            for name in names:
                if not name.endswith(IGNORED_SUFFIXES):
                    self.files.add((relative / name).as_posix())
        self.dirs = {str(parent) for name in self.files for parent in pathlib.PurePosixPath(name).parents}
        self.dirs.discard(".")
        self.cache = {}

    def read(self, path):
        if path not in self.cache:
            self.cache[path] = (self.root / path).read_bytes()
        return self.cache[path]


# ----------------------------------------------------------------------------
# Dry run
# ----------------------------------------------------------------------------
def dry_run(folder, goals, prefix=()):
    """Run make -n -B -i --trace on GOALS in FOLDER; return its standard output."""
    env = {"PATH": os.environ.get("PATH", "/usr/bin:/bin"), "HOME": os.environ.get("HOME", "/tmp"), **DRY_ENV}
    command = [*prefix, "make", "--no-print-directory", "-n", "-B", "-i", "--trace", f"--eval={ENV_EVAL}", ENV_TARGET, *goals]
    run = subprocess.run(command, cwd=folder, env=env, capture_output=True, text=True)
    problems = [line for line in run.stderr.splitlines() if line.strip() and not line.endswith("(ignored)")]
    if run.returncode != 0 or problems:
        raise Failure(f"make -n -B {' '.join(goals)} exited {run.returncode}: " + " | ".join(problems[-3:]))
    return run.stdout


def segments(text):
    """Split a traced dry run into (target, command lines), continuations joined."""
    text = re.sub(r"\\\n[ \t]*", " ", text)
    parts, target, lines = [], None, []
    for line in text.splitlines():
        trace = TRACE_RE.match(line)
        if trace:
            if target is not None or lines:
                parts.append((target, lines))
            target, lines = trace["target"], []
        else:
            lines.append(line)
    if target is not None or lines:
        parts.append((target, lines))
    return parts


def stamp_inputs(line, stamp):
    """The input files of a scripts/stamp.py line that writes STAMP, or None."""
    words = line.split()
    if "scripts/stamp.py" not in words:
        return None
    at = words.index("scripts/stamp.py")
    if len(words) <= at + 1 or words[at + 1] != stamp:
        return None
    inputs = words[at + 2:]
    return inputs[:inputs.index("--words")] if "--words" in inputs else inputs


class Analysis:
    """The commands and the files that a part reads, in one tree."""

    def __init__(self, tree, text, root):
        self.tree, self.root = tree, root.rstrip("/")
        self.parts = segments(text.replace(self.root + "/", "$ROOT/").replace(self.root, "$ROOT"))
        self.copies = self._copies()
        self.entries = {}
        self.made = {target for target, _ in self.parts if target}
        self.commands, self.exported = self._commands()
        self._reads()

    # -- copies of the sources ------------------------------------------------
    def _copies(self):
        """build/X/src/ -> (base files, patches), from the stamp of build/X/source.inputs."""
        copies = {}
        for target, lines in self.parts:
            match = COPY_RE.match(target or "")
            if not match:
                continue
            stamp = f"build/{match['name']}/source.inputs"
            inputs = next((found for _, other in self.parts for line in other
                           for found in [stamp_inputs(line, stamp)] if found is not None), None)
            if inputs is None:
                raise Failure(f"the dry run copies build/{match['name']}/src without a stamp of {stamp}")
            copies[f"build/{match['name']}/src/"] = (sorted(name for name in inputs if not name.endswith(".patch")),
                                                     sorted(name for name in inputs if name.endswith(".patch")))
        return copies

    def _copy_segment(self, target):
        return target and any(target in (prefix + "applied", prefix[:-4] + "source.inputs") for prefix in self.copies)

    # -- commands -------------------------------------------------------------
    def _commands(self):
        commands, exported = [], []
        for target, lines in self.parts:
            if target == ENV_TARGET:
                exported = self._exported(lines)
                continue
            base = set()
            if self._copy_segment(target):
                prefix = next(prefix for prefix in self.copies if target in (prefix + "applied", prefix[:-4] + "source.inputs"))
                base = set(self.copies[prefix][0])
            for line in lines:
                words = [word for word in _canonical_words(line) if word not in base]
                if words:
                    commands.append(" ".join(words))
        return commands, exported

    @staticmethod
    def _exported(lines):
        names = set()
        for line in lines:
            if line.startswith(ENV_MARK):
                names = set(line[len(ENV_MARK):].split())
        values = [line for line in lines if "=" in line and not line.startswith(ENV_MARK)]
        return sorted(line for line in values if line.split("=", 1)[0] in (names - MAKE_OWN) | {"SHELL", ".SHELLFLAGS"})

    def fingerprint_text(self):
        return "\n".join([f"env {line}" for line in self.exported] + [f"cmd {line}" for line in self.commands]) + "\n"

    # -- files ----------------------------------------------------------------
    def _add(self, path, why):
        if path in self.entries:
            return
        if path in self.tree.files:
            self.entries[path] = ("file", hashlib.sha256(self.tree.read(path)).hexdigest(), why)
            self._follow(path)

    def _absent_or_file(self, path, why):
        if path in self.tree.files:
            self._add(path, why)
        elif path not in self.entries:
            self.entries[path] = ("absent", "-", why)

    def _under(self, folder, pytest):
        names = sorted(name for name in self.tree.files if name.startswith(folder.rstrip("/") + "/"))
        if pytest:
            names = [name for name in names if re.fullmatch(r"(test_.*|.*_test|conftest|__init__)\.py", name.rsplit("/", 1)[-1])]
        return names

    def _resolve(self, token, why, pytest=False, folders=True):
        """Add what TOKEN names: a tracked file, a tracked folder (FOLDERS), or files of a copy."""
        token = token.strip("'\"")
        if token.startswith("$ROOT/"):
            token = token[len("$ROOT/"):]
        while token.startswith("./"):
            token = token[2:]
        token = token.rstrip("/")
        if not token or token.startswith("/"):
            return
        if token in self.tree.files:
            self._add(token, why)
        elif folders and token in self.tree.dirs and not token.startswith("build"):
            for name in self._under(token, pytest):
                self._add(name, why)
        for prefix, (base, patches) in self.copies.items():
            if not (token + "/").startswith(prefix):
                continue
            inner = token[len(prefix):]
            inner = "" if inner in ("", ".") else inner
            if any(char in inner for char in "*?["):
                pattern = re.compile(_glob_regex(inner))
                chosen = [name for name in base if pattern.fullmatch(name)]
            elif folders:
                chosen = [name for name in base if not inner or name == inner or name.startswith(inner + "/")]
            else:
                chosen = [name for name in base if name == inner]
            if pytest:
                chosen = [name for name in chosen if re.fullmatch(r"(test_.*|.*_test|conftest|__init__)\.py",
                                                                  name.rsplit("/", 1)[-1])]
            for name in chosen:
                self._add(name, f"{why} (copied to {prefix})")
            for patch in patches:
                self._add(patch, f"{why} (patches {prefix})")

    def _reads(self):
        for target, lines in self.parts:
            if target == ENV_TARGET or self._copy_segment(target):
                continue
            for line in lines:
                why = f"named by the commands of {target}"
                cd = re.match(r"^\s*cd\s+([\w./$-]+)\s*&&(.*)$", line)
                rest, folder = (cd[2], cd[1]) if cd else (line, "")
                words = _arguments(rest)
                pytest = "pytest" in _command_names(rest)
                for word in words:
                    for token in TOKEN_RE.findall(word):
                        relative = folder and not token.startswith(("/", "$ROOT"))
                        self._resolve(f"{folder}/{token}" if relative else token, why, pytest)
                if pytest:
                    for name in PYTEST_IMPLICIT:
                        self._absent_or_file(name, "read by pytest when present")
                if "run" in words and any(word.endswith(".toml") for word in words):
                    for name in SIGNOFF_IMPLICIT:
                        self._absent_or_file(name, "open items, read by sign-off when present")
        self._check_made()

    def _follow(self, path):
        """Add the files that PATH points to: configurations, design files, scripts."""
        why = f"named by {path}"
        if path.endswith(".toml"):
            try:
                data = tomllib.loads(self.tree.read(path).decode())
            except (tomllib.TOMLDecodeError, UnicodeDecodeError):
                return
            for value in _strings(data):
                self._named(value, why)
        elif path.endswith(".json"):
            try:
                data = json.loads(self.tree.read(path))
            except (ValueError, UnicodeDecodeError):
                return
            if isinstance(data, dict) and isinstance(data.get("spec"), str):
                spec = data["spec"]
                if spec not in self.entries:
                    self.entries[spec] = ("exists" if spec in self.tree.files else "absent", "-",
                                          f"{why}; the design check only looks for it")
                data = {key: value for key, value in data.items() if key != "spec"}
            for value in _strings(data):
                self._named(value, why)
        if path.endswith(SCANNED) and not path.endswith((".toml", ".json", ".mk")):
            try:
                text = self.tree.read(path).decode()
            except UnicodeDecodeError:
                return
            code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
            for token in TOKEN_RE.findall(code):
                if "/" in token or token in self.tree.files:
                    self._resolve(token, why, folders=False)
            if path.endswith(".tcl"):
                here = path.rsplit("/", 1)[0] if "/" in path else "."
                for parts in re.findall(r"\[file join \[file dirname \[info script\]\]\s+([^\]\[$]+)\]", code):
                    self._resolve(os.path.normpath(os.path.join(here, *parts.split())), f"sourced by {path}", folders=False)
            if path.endswith(".py"):
                # A file named by its bare name in a quoted string, beside or below the script
                here = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
                for literal in re.findall(r"[\"']([\w.+-]+\.\w+)[\"']", code):
                    for name in sorted(self.tree.files):
                        if name.startswith(here) and name.rsplit("/", 1)[-1] == literal:
                            self._add(name, f"named by {path}")
                for module in re.findall(r"^\s*(?:from|import)\s+([A-Za-z_]\w*)", code, flags=re.M):
                    for name in sorted(self.tree.files):
                        if name.rsplit("/", 1)[-1] in (f"{module}.py",) or name.endswith(f"/{module}/__init__.py"):
                            self._add(name, f"imported by {path}")

    def _named(self, value, why):
        """A string of a configuration or design file: a path, a glob, or neither."""
        if "$" in value or not re.fullmatch(r"[\w.+\-/*\[\]?]+", value) or ("/" not in value and "." not in value):
            return
        if any(char in value for char in "*?[") and not value.startswith("build/"):
            pattern = re.compile(_glob_regex(value))
            for name in sorted(self.tree.files):
                if pattern.fullmatch(name):
                    self._add(name, why)
        else:
            self._resolve(value, why, folders=False)

    def _check_made(self):
        """Every built file that a stage hashes is made in the dry run, or is a copy's."""
        stems = {target.rsplit(".", 1)[0] for target in self.made}
        missing = set()
        for target, lines in self.parts:
            for line in lines:
                words = line.split()
                if "scripts/stamp.py" not in words or len(words) < words.index("scripts/stamp.py") + 2:
                    continue
                for name in stamp_inputs(line, words[words.index("scripts/stamp.py") + 1]) or []:
                    if name.startswith("build/") and name not in self.made and name.rsplit(".", 1)[0] not in stems \
                            and not any(name.startswith(prefix) for prefix in self.copies):
                        missing.add(name)
        self.unmade = sorted(missing)


def _shell_words(line):
    """The words of a shell line with, for each, whether it stands where a command name does."""
    lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
    lexer.whitespace_split = True
    try:
        words = list(lexer)
    except ValueError:
        words = line.split()
    out, command = [], True
    for word in words:
        if command and re.fullmatch(r"[A-Za-z_]\w*=.*", word):
            out.append((word, False))
            continue
        out.append((word, command and not set(word) <= set("();<>|&")))
        command = word in COMMAND_AFTER or (set(word) <= set("();|&") and word not in ("", ))
    return out


def _canonical_words(line):
    """The shell words of a line, each quoted only where it must be: spacing and
    quoting that do not change the words do not change the result."""
    lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
    lexer.whitespace_split = True
    try:
        return [shlex.quote(word) if word and not re.fullmatch(r"[^\s'\"\\]+", word) else word or "''"
                for word in lexer]
    except ValueError:
        return line.split()


def _arguments(line):
    """The words of a shell line that are not command names or operators."""
    return [word for word, command in _shell_words(line) if not command and not set(word) <= set("();<>|&")]


def _command_names(line):
    """Command names of a shell line, with the module of python -m."""
    words = _shell_words(line)
    names = [word.rsplit("/", 1)[-1] for word, command in words if command]
    names += [words[at + 1][0] for at, (word, _) in enumerate(words[:-1]) if word == "-m"]
    return names


def _strings(data):
    if isinstance(data, str):
        yield data
    elif isinstance(data, dict):
        for value in data.values():
            yield from _strings(value)
    elif isinstance(data, list):
        for value in data:
            yield from _strings(value)


def _glob_regex(pattern):
    out = ""
    for char in pattern:
        out += "[^/]*" if char == "*" else "[^/]" if char == "?" else re.escape(char)
    return out


# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------
def write_manifest(path, level, commit, part, goals, release_goals, analysis):
    text = analysis.fingerprint_text()
    lines = [f"# {FORMAT}",
             f"# {pathlib.Path(path).name}  What release {level}'s CI part reads, at its release commit",
             f"# Generated by {GENERATOR}; do not edit.",
             f"level {level}", f"commit {commit}", f"part {part}",
             f"goals {' '.join(goals)}", f"release-goals {' '.join(release_goals)}",
             f"fingerprint {hashlib.sha256(text.encode()).hexdigest()}"]
    for name in sorted(analysis.entries):
        kind, digest, _ = analysis.entries[name]
        lines.append(f"{kind} {digest} {name}")
    lines += text.rstrip("\n").split("\n")
    lines.append(f"end {len(lines) + 1}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_manifest(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path} cannot be read: {error}")
    if len(lines) < 10 or lines[0] != f"# {FORMAT}" or GENERATOR not in lines[2]:
        raise Failure(f"{path} is not a manifest of this format (its header does not read '# {FORMAT}' and name {GENERATOR})")
    if not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines):
        raise Failure(f"{path} is cut short or padded: its last line is not 'end {len(lines)}'")
    manifest = {"entries": {}, "text": [], "path": str(path)}
    for number, line in enumerate(lines[3:-1], 4):
        key, _, value = line.partition(" ")
        if key in ("level", "commit", "part", "fingerprint") and value:
            manifest[key] = value
        elif key in ("goals", "release-goals") and value:
            manifest[key] = value.split()
        elif key in ("file", "absent", "exists"):
            fields = value.split(" ")
            if len(fields) != 2 or not (re.fullmatch(r"[0-9a-f]{64}", fields[0]) if key == "file" else fields[0] == "-"):
                raise Failure(f"{path}:{number}: malformed entry '{line[:80]}'")
            manifest["entries"][fields[1]] = (key, fields[0])
        elif key in ("env", "cmd"):
            manifest["text"].append(line)
        else:
            raise Failure(f"{path}:{number}: unknown line '{line[:80]}'")
    for key in ("level", "commit", "part", "fingerprint", "goals", "release-goals"):
        if key not in manifest:
            raise Failure(f"{path} has no '{key}' line")
    text = "\n".join(manifest["text"]) + "\n"
    if hashlib.sha256(text.encode()).hexdigest() != manifest["fingerprint"]:
        raise Failure(f"{path}: its commands do not hash to its fingerprint; regenerate it with make ci-manifests")
    return manifest


def compare(manifest, analysis):
    """Reasons why the checkout differs from the manifest's release; empty if none."""
    reasons = []
    now = {name: (kind, digest) for name, (kind, digest, _) in analysis.entries.items()}
    then = manifest["entries"]
    changed = sorted(name for name in now.keys() & then.keys() if now[name] != then[name])
    added = sorted(now.keys() - then.keys())
    dropped = sorted(then.keys() - now.keys())
    for label, names in (("differ{s}", changed), ("{are} read now but not at the release", added),
                         ("{were} read at the release but not now", dropped)):
        if names:
            one = len(names) == 1
            shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
            words = label.format(s="s" * one, are="is" if one else "are", were="was" if one else "were")
            reasons.append(f"{len(names)} file{'s' * (not one)} {words}: {shown}")
    text = analysis.fingerprint_text().rstrip("\n").split("\n")
    if hashlib.sha256(analysis.fingerprint_text().encode()).hexdigest() != manifest["fingerprint"]:
        old = manifest["text"]
        at = next((index for index, (a, b) in enumerate(zip(old, text)) if a != b), min(len(old), len(text)))
        was = old[at] if at < len(old) else ""
        now_line = text[at] if at < len(text) else ""
        column = next((index for index, (a, b) in enumerate(zip(was, now_line)) if a != b), min(len(was), len(now_line)))
        start = max(0, column - 40)
        reasons.append(f"the commands' fingerprint differs ({len(old)} lines then, {len(text)} now; first at line "
                       f"{at + 1}, column {column + 1}: was '...{was[start:column + 50]}...', "
                       f"now '...{now_line[start:column + 50]}...')")
    return reasons


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def manifest_command(options):
    repo = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True, check=True).stdout.strip()
    commit = subprocess.run(["git", "-C", repo, "rev-parse", "--verify", options.commit + "^{commit}"],
                            capture_output=True, text=True, check=True).stdout.strip()
    goals = options.goals.split()
    release_goals = (options.release_goals or options.goals).split()
    tree = GitTree(repo, commit)
    with tempfile.TemporaryDirectory(prefix="ci_select_") as folder:
        archive = subprocess.run(["git", "-C", repo, "archive", commit], capture_output=True, check=True).stdout
        subprocess.run(["tar", "-xf", "-", "-C", folder], input=archive, check=True)
        analysis = Analysis(tree, dry_run(folder, release_goals), folder)
    if analysis.unmade:
        raise Failure(f"release {options.level}'s part hashes built files that its dry run does not make: "
                      f"{', '.join(analysis.unmade)}; add the goals that make them")
    write_manifest(options.output, options.level, commit, options.part, goals, release_goals, analysis)
    kinds = [kind for kind, _, _ in analysis.entries.values()]
    print(f"ci-manifests: release {options.level} at {commit[:7]}: {kinds.count('file')} files, "
          f"{kinds.count('absent')} absent, {kinds.count('exists')} present, {len(analysis.commands)} commands "
          f"-> {options.output}")
    if options.explain:
        for name in sorted(analysis.entries):
            kind, _, why = analysis.entries[name]
            print(f"  {kind:6} {name}  ({why})")


def decide_command(options):
    root = os.path.abspath(options.root)
    paths = sorted(pathlib.Path(root, options.manifests).glob("*.manifest"))
    if not paths:
        raise Failure(f"no manifest in {options.manifests}")
    manifests = [read_manifest(path) for path in paths]
    tree = WorkTree(root)
    chosen = []
    for manifest in manifests:
        try:
            analysis = Analysis(tree, dry_run(root, manifest["goals"]), root)
            reasons = compare(manifest, analysis)
        except Failure as error:
            reasons = [f"its dry run failed here ({error})"]
        label = f"ci-select: release {manifest['level']} ({manifest['part']}):"
        if reasons:
            chosen.append(manifest["part"])
            print(f"{label} full, differs from release {manifest['commit'][:7]}: " + "; ".join(reasons))
        else:
            files = sum(1 for kind, _ in manifest["entries"].values() if kind == "file")
            print(f"{label} left out, its {files} files, {len(manifest['entries']) - files} presence checks "
                  f"and its commands' fingerprint equal release {manifest['commit'][:7]}'s")
    for merge in options.merge:
        merged, _, members = merge.partition("=")
        members = members.split("+")
        if all(member in chosen for member in members):
            at = chosen.index(members[0])
            chosen = [part for part in chosen if part not in members]
            chosen.insert(min(at, len(chosen)), merged)
    print(f"ci-select: parts in full: {' '.join(chosen) if chosen else 'none'}")
    if options.parts_out:
        pathlib.Path(options.parts_out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(options.parts_out).write_text(" ".join(chosen) + "\n")


def audit_command(options):
    """Tracked files that a traced run opened and the comparison does not list."""
    root = os.path.realpath(options.root)
    manifest = read_manifest(options.manifest)
    tree = WorkTree(root)
    with tempfile.TemporaryDirectory(prefix="ci_audit_") as folder:
        log = os.path.join(folder, "dry.trace")
        text = dry_run(root, manifest["goals"], prefix=["strace", *STRACE_OPTIONS, "-o", log])
        make_time = _opened(log, root)
    analysis = Analysis(tree, text, root)
    listed = set(analysis.entries)
    # The lock check compares the copies of the files in the lock folder's
    # lock/ and the frozen files that its lock.sha256 lists; it runs on every
    # CI run.
    lock_folder = pathlib.Path(options.lock_folder)
    if not (lock_folder / "lock").is_dir():
        raise SystemExit(f"ci-audit: {lock_folder} holds no lock/ folder")
    locked = {path.relative_to(lock_folder / "lock").as_posix()
              for path in (lock_folder / "lock").rglob("*") if path.is_file()}
    if (lock_folder / "lock.sha256").is_file():
        locked |= {line.split()[1] for line in (lock_folder / "lock.sha256").read_text().splitlines()
                   if re.match(r"^[0-9a-f]{64}\s+\S", line)}
    opened = set()
    for trace in options.traces:
        opened |= _opened(trace, root)
    resolved = {_source(name, analysis.copies, tree) for name in opened} - {None}
    made = {_source(name, analysis.copies, tree) for name in make_time} - {None}
    missed = sorted(resolved - listed - locked - made)
    unused = sorted(name for name in listed - resolved if analysis.entries[name][0] == "file")
    print(f"ci-audit: release {manifest['level']} ({' '.join(manifest['goals'])}): the traced run opened "
          f"{len(resolved)} tracked files, copies counted as their sources")
    print(f"ci-audit: {len(resolved & listed)} of them are listed; {len((resolved - listed) & locked)} more are the "
          f"lock check's; {len((resolved - listed - locked) & made)} more are read by make itself while it expands "
          f"the commands (the fingerprint covers them): {', '.join(sorted((resolved - listed - locked) & made))}")
    print(f"ci-audit: {len(missed)} opened and not listed" + (": " + ", ".join(missed) if missed else ""))
    print(f"ci-audit: {len(unused)} listed and not opened by this run" + (": " + ", ".join(unused) if unused else ""))
    return 1 if missed else 0


# strace options of a traced run: children, file paths of descriptors, whole
# argument lists, and only the calls that open, run or change folders
STRACE_OPTIONS = ["-f", "-qq", "-y", "-v", "-s", "256", "--seccomp-bpf",
                  "-e", "trace=open,openat,execve,chdir,clone,clone3,fork,vfork"]


def _source(name, copies, tree):
    """The tracked file behind an opened path: itself, or a copy's source; None for built files."""
    for prefix, (base, _) in copies.items():
        if name.startswith(prefix):
            return name[len(prefix):] if name[len(prefix):] in base else None
    return name if not name.startswith("build/") and name in tree.files else None


def _opened(trace, root):
    """Files under ROOT that a strace -y log shows opened, leaving out the
    processes of the shared copy of the sources and their children."""
    pending, found, shared = {}, set(), set()
    for line in open(trace, errors="replace"):
        match = re.match(r"^(\d+)\s+(.*)$", line.rstrip("\n"))
        if not match:
            continue
        pid, call = match[1], match[2]
        if call.endswith("<unfinished ...>"):
            pending[pid] = call[:-len("<unfinished ...>")]
            continue
        resumed = re.match(r"^<\.\.\. (\w+) resumed>(.*)$", call)
        if resumed:
            call = pending.pop(pid, resumed[1] + "(") + resumed[2]
        child = re.match(r"^(?:clone3?|fork|vfork)\(.*\)\s+=\s+(\d+)", call)
        if child:
            if pid in shared:
                shared.add(child[1])
            continue
        if call.startswith("execve(") and re.search(r'build/[^/\s"]+/(?:source\.inputs|src/applied)\b'
                                                    r'|(?:-C|-d)\s+\S*build/[^/\s"]+/src\b', call):
            shared.add(pid)
        opened = re.match(r'^(?:openat|open)\(.*\)\s+=\s+\d+<([^>]+)>$', call)
        if opened and pid not in shared and "O_DIRECTORY" not in call and opened[1].startswith(root + "/"):
            found.add(opened[1][len(root) + 1:])
    return found


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest", help="write a level's manifest from its release commit")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--commit", required=True)
    manifest.add_argument("--part", required=True, help="the target that CI runs when the level runs in full")
    manifest.add_argument("--goals", required=True, help="the make goals whose dry run is the part, now")
    manifest.add_argument("--release-goals", help="the same goals as named at the release commit")
    manifest.add_argument("--explain", action="store_true", help="print each file and why it is listed")
    manifest.add_argument("-o", "--output", required=True)
    decide = commands.add_parser("decide", help="compare the checkout with each manifest")
    decide.add_argument("--root", default=".")
    decide.add_argument("--manifests", default="tools/ci_manifests")
    decide.add_argument("--parts-out")
    decide.add_argument("--merge", action="append", default=[], metavar="TARGET=PART+PART",
                        help="run TARGET in place of the named parts when all of them run")
    audit = commands.add_parser("audit", help="check a traced run of a part against the listed files")
    audit.add_argument("--root", default=".")
    audit.add_argument("--manifest", required=True)
    audit.add_argument("--lock-folder", required=True,
                       help="the folder that holds the lock: lock/ with the locked files, and lock.sha256")
    audit.add_argument("traces", nargs="+")
    options = parser.parse_args(arguments)
    try:
        if options.command == "manifest":
            return manifest_command(options)
        if options.command == "decide":
            return decide_command(options)
        return audit_command(options)
    except Failure as error:
        print(f"ci-select: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]) or 0)
