import os
import shlex
import signal
import subprocess
import sys
import traceback

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Stop(Exception):
    pass


class Check:
    def __init__(self, title, figure):
        self.title = title
        self.figure = figure
        self.failures = 0

    def report(self, item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<24} {detail}", flush=True)
        if not passed:
            self.failures += 1

    def stop(self, item, detail):
        self.report(item, False, detail)
        raise Stop(item)

    def finish(self, value, summary):
        # A check that found nothing to judge has not passed.
        passed = self.failures == 0 and value is not None
        shown = "none" if value is None else value
        print(f"{self.title}: {'PASS' if passed else 'FAIL'}, {summary}")
        print(f"{self.figure} = {shown}")
        return 0 if passed else 1


def environment(name, default=None):
    value = os.environ.get(name, "")
    return value if value else default


def build_folder():
    return os.path.abspath(environment("BUILD", os.path.join(REPOSITORY, "build")))


def command(check, variable, default=None):
    text = environment(variable, default)
    if not text:
        check.stop("inputs", f"{variable} must hold the command (see tools/tools.mk)")
    words = shlex.split(text)
    if words[0].startswith("tools/"):
        words[0] = os.path.join(REPOSITORY, words[0])
    return words


def need_file(check, path, hint=""):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        check.stop("inputs", f"missing or empty {path}{hint}")


def run(check, item, words, log, timeout, extra_environment=None, cwd=REPOSITORY):
    variables = dict(os.environ)
    variables.update(extra_environment or {})
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(words, stdout=handle, stderr=subprocess.STDOUT, env=variables,
                                       cwd=cwd, start_new_session=True)
        except OSError as error:
            check.stop(item, f"cannot start {words[0]}: {error.strerror}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The tool may have started processes of its own, so its whole
            # process group is ended.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            check.stop(item, f"no end after {timeout} s, see {log}")
    if status != 0:
        tail = read_tail(log)
        check.stop(item, f"exit {status}, see {log}{': ' + tail if tail else ''}")
    return status


def read_tail(log):
    try:
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return ""
    return lines[-1][:160] if lines else ""


# Lists that the technology set-up sets, one for each name, each non-empty.
def setup_lists(check, setup, names):
    need_file(check, setup, " (make setup first)")
    script = f"source {{{setup}}}\n" + "".join(f"puts [join ${name} {{ }}]\n" for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=30)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        check.stop("inputs", f"cannot read {', '.join(names)} from {setup}: {error}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != len(names) or not all(line.split() for line in lines):
        check.stop("inputs", f"{setup} does not set {', '.join(names)}")
    return [line.split() for line in lines]


def liberty_files(check, setup, corner="slow"):
    files = setup_lists(check, setup, [f"{corner}_liberty"])[0]
    for path in files:
        need_file(check, path)
    return files


def main(check, body):
    try:
        value, summary = body(check)
    except Stop as stop:
        value, summary = None, f"stopped at {stop}"
    except Exception as error:
        # A crash of the check itself must never read as a pass.
        traceback.print_exc()
        check.report("script", False, f"{type(error).__name__}: {error}")
        value, summary = None, "the check crashed"
    sys.exit(check.finish(value, summary))
