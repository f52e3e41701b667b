/* stc update convergence tests */
#include "stc_fixed.h"
#include "stc_double.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static int passed;
static int failed;
static const char *broken = "";   /* test given a wrong input on purpose */

static void verdict(int ok, const char *name, const char *detail)
{
    printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name, detail);
    if (ok)
        passed++;
    else
        failed++;
    fflush(stdout);
}

/* random numbers */
static uint64_t rng_state;

static double uniform(void)
{
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return ((rng_state * 2685821657736338717ULL) >> 11) * (1.0 / 9007199254740992.0) + 0x1p-54;
}

static double complex gaussian(void)
{
    double radius = sqrt(-2.0 * log(uniform()));
    double angle = 6.283185307179586 * uniform();
    return radius * (cos(angle) + I * sin(angle)) / sqrt(2.0);
}

static double complex qpsk(int bits)
{
    return ((bits & 2) ? -0.5 : 0.5) + I * ((bits & 1) ? -0.5 : 0.5);
}

static int bits_of(double complex d)
{
    return (creal(d) < 0 ? 2 : 0) | (cimag(d) < 0 ? 1 : 0);
}

static double db(double power)
{
    return 10.0 * log10(power);
}

/* Tap source: desired user, interferers with their own signatures, white noise. */
typedef struct {
    double complex h[8];
    double complex g[3][8];
    int interferers;
    double noise;
    double scale;        /* to the requested rms per component */
} tap_source;

static void source_channel(tap_source *src)
{
    int i, j;
    for (i = 0; i < 8; i++)
        src->h[i] = gaussian();
    for (j = 0; j < 3; j++)
        for (i = 0; i < 8; i++)
            src->g[j][i] = gaussian();
}

static void source_init(tap_source *src, double tap_rms, int interferers, double noise)
{
    double power;
    src->interferers = interferers;
    src->noise = noise;
    source_channel(src);
    /* per tap: desired 0.5, each interferer 0.5, noise */
    power = 0.5 * (1 + interferers) + noise;
    src->scale = tap_rms * sqrt(2.0) / sqrt(power);
}

static void source_taps(const tap_source *src, double complex d, double complex u[8], cplx16 q[8])
{
    double complex x[3];
    int i, j;
    for (j = 0; j < src->interferers; j++)
        x[j] = qpsk((int)(uniform() * 4));
    for (i = 0; i < 8; i++) {
        double complex value = src->h[i] * d + sqrt(src->noise) * gaussian();
        for (j = 0; j < src->interferers; j++)
            value += src->g[j][i] * x[j];
        value *= src->scale;
        q[i].re = sat16((int64_t)lround(creal(value) * 4096.0));
        q[i].im = sat16((int64_t)lround(cimag(value) * 4096.0));
        u[i] = (q[i].re + I * q[i].im) / 4096.0;
    }
}

static double complex from16(cplx16 c)
{
    return (c.re + I * c.im) / 4096.0;
}

/* Run the fixed-point, double inverse-QR and textbook RLS updates on the same taps, pilots throughout. */
typedef struct {
    double fixed_db, iqr_db, rls_db;
    double fixed_early_db, fixed_late_db;   /* windows around a channel change */
    double floor_db;
} run_result;

typedef struct {
    int k;
    double tap_rms;
    int interferers;
    double noise;
    long symbols;
    long window_start;             /* MSE over [window_start, symbols) */
    long change_at;                /* redraw the channel at this symbol (0: never) */
    int decision_directed;
    uint64_t seed;
    rot_variant fixed_variant;
    int wrong_reference;           /* fixed point updates on an inverted reference */
} run_setup;

static run_result run(const run_setup *setup)
{
    user_state fixed;
    iqr_double iqr;
    rls_double rls;
    tap_source src;
    double sum_fixed = 0, sum_iqr = 0, sum_rls = 0;
    double sum_floor = 0, sum_early = 0, sum_late = 0;
    long count = 0, count_floor = 0, count_early = 0, count_late = 0;
    long n;
    run_result result;

    rng_state = setup->seed;
    source_init(&src, setup->tap_rms, setup->interferers, setup->noise);
    user_init(&fixed, 0x2000);
    iqr_init(&iqr, 8.0);
    rls_init(&rls, 8.0, setup->k);

    for (n = 0; n < setup->symbols; n++) {
        int bits = (int)(uniform() * 4);
        double complex d = qpsk(bits);
        double complex reference = setup->wrong_reference ? -d : d;   /* fixed point only */
        double complex u[8];
        cplx16 q[8];
        double complex y_fixed, y_iqr, y_rls;
        int use_pilot = !setup->decision_directed || n < 16;

        if (setup->change_at && n == setup->change_at)
            source_channel(&src);
        source_taps(&src, d, u, q);

        y_fixed = from16(stc_symbol(&fixed, q, setup->k, use_pilot, bits_of(reference), 1,
                                    &setup->fixed_variant));
        y_iqr = iqr_symbol(&iqr, u, setup->k, !use_pilot, d, 1, NULL);
        y_rls = rls_symbol(&rls, u, !use_pilot, d, 1);

        if (n >= setup->window_start) {
            sum_fixed += cabs(y_fixed - d) * cabs(y_fixed - d);
            sum_iqr += cabs(y_iqr - d) * cabs(y_iqr - d);
            sum_rls += cabs(y_rls - d) * cabs(y_rls - d);
            count++;
        }
        if (setup->change_at) {
            double e = cabs(y_fixed - d) * cabs(y_fixed - d);
            if (n >= setup->change_at / 2 && n < setup->change_at) {
                sum_floor += e;
                count_floor++;
            }
            if (n >= setup->change_at && n < setup->change_at + 100) {
                sum_early += e;
                count_early++;
            }
            if (n >= setup->symbols - setup->change_at / 2) {
                sum_late += e;
                count_late++;
            }
        }
    }

    /* MSE relative to the symbol power of 0.5 */
    result.fixed_db = db(sum_fixed / count / 0.5);
    result.iqr_db = db(sum_iqr / count / 0.5);
    result.rls_db = db(sum_rls / count / 0.5);
    result.floor_db = count_floor ? db(sum_floor / count_floor / 0.5) : 0;
    result.fixed_early_db = count_early ? db(sum_early / count_early / 0.5) : 0;
    result.fixed_late_db = count_late ? db(sum_late / count_late / 0.5) : 0;
    return result;
}

/* (a) fixed point converges as the double-precision update and textbook RLS */
static void test_convergence(void)
{
    static const int ks[2] = {4, 8};
    static const double rms[3] = {0.01, 0.03, 0.1};
    int ki, ri;
    printf("convergence: 8 taps, desired user + 3 QPSK interferers (each at the desired power per tap) + white noise"
           " 10 dB below the desired; pilot updates on every symbol; 3000 symbols, MSE over symbols 1000 to 2999"
           " against the transmitted symbol, relative to 0.5\n");
    for (ki = 0; ki < 2; ki++) {
        for (ri = 0; ri < 3; ri++) {
            run_setup setup;
            run_result result;
            char detail[256];
            memset(&setup, 0, sizeof setup);
            setup.k = ks[ki];
            setup.tap_rms = rms[ri];
            setup.interferers = 3;
            setup.noise = 0.05;
            setup.symbols = 3000;
            setup.window_start = 1000;
            setup.seed = 1000 + 10 * (uint64_t)ki + (uint64_t)ri;
            setup.wrong_reference = strcmp(broken, "convergence") == 0;
            result = run(&setup);
            snprintf(detail, sizeof detail,
                     "k = %d, tap rms %.2f: MSE fixed %.2f dB, double inverse QR %.2f dB, textbook RLS %.2f dB",
                     setup.k, setup.tap_rms, result.fixed_db, result.iqr_db, result.rls_db);
            printf("FIGURE mse_db k=%d rms=%.2f fixed=%.2f iqr=%.2f rls=%.2f\n", setup.k, setup.tap_rms,
                   result.fixed_db, result.iqr_db, result.rls_db);
            verdict(fabs(result.iqr_db - result.rls_db) < 0.05 && result.fixed_db < result.rls_db + 1.0
                        && result.rls_db < -10.0,
                    "convergence", detail);
        }
    }
    /* decision-directed after 16 pilots */
    {
        run_setup setup;
        run_result result;
        char detail[256];
        memset(&setup, 0, sizeof setup);
        setup.k = 6;
        setup.tap_rms = 0.05;
        setup.interferers = 3;
        setup.noise = 0.05;
        setup.symbols = 3000;
        setup.window_start = 1000;
        setup.decision_directed = 1;
        setup.seed = 1100;
        setup.wrong_reference = strcmp(broken, "convergence") == 0;
        result = run(&setup);
        snprintf(detail, sizeof detail,
                 "k = 6, tap rms 0.05, decision-directed after 16 pilots: MSE fixed %.2f dB, double inverse QR"
                 " %.2f dB, textbook RLS %.2f dB",
                 result.fixed_db, result.iqr_db, result.rls_db);
        verdict(result.fixed_db < result.rls_db + 1.0 && result.rls_db < -10.0, "convergence", detail);
    }
}

/* (b) review finding DR-1: the final phase move */
static void test_final_phase(void)
{
    user_state model, variant_state;
    rot_variant skip;
    long n;
    double sum_model = 0, sum_variant = 0;
    long count = 0;
    char detail[256];
    int model_is_broken = strcmp(broken, "final_phase") == 0;

    memset(&skip, 0, sizeof skip);
    skip.skip_final_phase = 1;
    rng_state = 77;
    user_init(&model, 0x2000);
    user_init(&variant_state, 0x2000);

    /* one strong tap at 90 degrees, the other taps small noise */
    for (n = 0; n < 1000; n++) {
        int bits = (int)(uniform() * 4);
        double complex d = qpsk(bits);
        cplx16 q[8];
        cplx16 y_model, y_variant;
        int i;
        for (i = 0; i < 8; i++) {
            double complex value = 0.01 * gaussian();
            if (i == 0)
                value += 0.2 * I * d;
            q[i].re = sat16((int64_t)lround(creal(value) * 4096.0));
            q[i].im = sat16((int64_t)lround(cimag(value) * 4096.0));
        }
        y_model = stc_symbol(&model, q, 6, 1, bits, 1, model_is_broken ? &skip : NULL);
        y_variant = stc_symbol(&variant_state, q, 6, 1, bits, 1, &skip);
        if (n >= 500) {
            double complex e_model = from16(y_model) - d;
            double complex e_variant = from16(y_variant) - d;
            sum_model += cabs(e_model) * cabs(e_model);
            sum_variant += cabs(e_variant) * cabs(e_variant);
            count++;
        }
    }
    snprintf(detail, sizeof detail,
             "tap 1 at 0.2 j d, taps 2 to 8 noise of rms 0.01, k = 6, 1000 pilot symbols: MSE over 500 to 999:"
             " model %.2f dB, without the final phase move %.2f dB",
             db(sum_model / count / 0.5), db(sum_variant / count / 0.5));
    printf("FIGURE dr1_mse_db model=%.2f no_final_phase=%.2f\n", db(sum_model / count / 0.5),
           db(sum_variant / count / 0.5));
    verdict(db(sum_model / count / 0.5) < -20.0 && db(sum_variant / count / 0.5) > -3.0, "final_phase", detail);
}

/* (c) the forgetting factor on the stored factor: tracking a channel change */
static void test_forgetting(void)
{
    run_setup setup;
    run_result model, variant;
    char detail[320];
    int model_is_broken = strcmp(broken, "forgetting") == 0;

    memset(&setup, 0, sizeof setup);
    setup.k = 6;
    setup.tap_rms = 0.05;
    setup.interferers = 3;
    setup.noise = 0.05;
    setup.symbols = 4000;
    setup.window_start = 3000;
    setup.change_at = 2000;
    setup.seed = 4242;
    setup.fixed_variant.plain_factor_gain = model_is_broken;
    model = run(&setup);
    setup.fixed_variant.plain_factor_gain = 1;
    variant = run(&setup);

    snprintf(detail, sizeof detail,
             "k = 6, tap rms 0.05, 4000 pilot symbols, channel redrawn at symbol 2000: model floor %.2f dB"
             " (1000 to 1999), %.2f dB in the 100 symbols after the change, %.2f dB over 3000 to 3999;"
             " without lambda^-1/2 on S: floor %.2f dB, %.2f dB over 3000 to 3999",
             model.floor_db, model.fixed_early_db, model.fixed_late_db, variant.floor_db, variant.fixed_late_db);
    printf("FIGURE forgetting_db model_floor=%.2f model_after=%.2f variant_floor=%.2f variant_after=%.2f\n",
           model.floor_db, model.fixed_late_db, variant.floor_db, variant.fixed_late_db);
    verdict(model.fixed_late_db < model.floor_db + 3.0 && variant.fixed_late_db > variant.floor_db + 3.0,
            "forgetting", detail);
}

int main(int argc, char **argv)
{
    const char *only = NULL;
    int i;
    for (i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--break") == 0 && i + 1 < argc)
            broken = argv[++i];
        else if (strcmp(argv[i], "--only") == 0 && i + 1 < argc)
            only = argv[++i];
        else {
            fprintf(stderr, "usage: stc_test [--only TEST] [--break TEST]\n");
            return 2;
        }
    }
    if (!only || strcmp(only, "convergence") == 0)
        test_convergence();
    if (!only || strcmp(only, "final_phase") == 0)
        test_final_phase();
    if (!only || strcmp(only, "forgetting") == 0)
        test_forgetting();
    if (stc_cordic_overflows) {
        printf("FAIL cordic_width: %ld overflows of the 20-bit CORDIC registers\n", stc_cordic_overflows);
        failed++;
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
